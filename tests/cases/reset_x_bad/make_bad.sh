#!/bin/bash
# Reset check, bad RTL
# Copies the RTL of the sources given (the repository's by default, or a
# release's or grade's copy) to the folder given and drops the reset of the
# lane's clear_done register, so that lane_ready is unknown after reset.
set -euo pipefail
out=${1:?usage: make_bad.sh FOLDER [SOURCES]}
sources=${2:-.}

rm -rf "$out"
mkdir -p "$out"
cp -r "$sources/rtl" "$out/rtl"

# Drop the reset line and see that exactly one went
file="$out/rtl/bgcal_lane_table.sv"
before=$(grep -c "clear_done <= 1'b0;" "$file" || true)
sed -i "/clear_done <= 1'b0;/d" "$file"
after=$(grep -c "clear_done <= 1'b0;" "$file" || true)
if [ "$before" -ne 1 ] || [ "$after" -ne 0 ]; then
  echo "make_bad: the reset of clear_done is no longer one line in bgcal_lane_table.sv" >&2
  exit 2
fi

# List the copy in place of the RTL, wherever the list placed it
sed -E -e "s|^(.*/)?rtl/([^/]+)$|$out/rtl/\2|" "$sources/rtl/bgcal.f" > "$out/bgcal.f"
if grep -qv "^$out/rtl/" "$out/bgcal.f"; then
  echo "make_bad: $sources/rtl/bgcal.f names a file outside its rtl folder" >&2
  exit 2
fi
echo "make_bad: $file without the reset of clear_done, from $sources/rtl"
