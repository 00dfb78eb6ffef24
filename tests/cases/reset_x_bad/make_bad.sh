#!/bin/bash
# Reset check, bad RTL
# Copies the RTL to the folder given and drops the reset of the lane's
# clear_done register, so that lane_ready is unknown after reset.
set -euo pipefail
out=${1:?usage: make_bad.sh FOLDER}

rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# Drop the reset line and see that exactly one went
file="$out/rtl/bgcal_lane_table.sv"
before=$(grep -c "clear_done <= 1'b0;" "$file" || true)
sed -i "/clear_done <= 1'b0;/d" "$file"
after=$(grep -c "clear_done <= 1'b0;" "$file" || true)
if [ "$before" -ne 1 ] || [ "$after" -ne 0 ]; then
  echo "make_bad: the reset of clear_done is no longer one line in bgcal_lane_table.sv" >&2
  exit 2
fi

# List the copy in place of the RTL
sed -e "s|^rtl/|$out/rtl/|" rtl/bgcal.f > "$out/bgcal.f"
echo "make_bad: $file without the reset of clear_done"
