#!/bin/bash
# Filter-spacing assertion, bad RTL
# Passes only when the bench on a copy of the RTL whose filter strobe lasts
# two edges stops on filter_spacing, from a start of zeros and one of ones.
set -euo pipefail
out=${1:-build/assertions/filter_spacing_bad}
run=${2:-tone}

rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# Stretch the strobe and see that exactly one line changed
file="$out/rtl/bgcal_tone.sv"
good='strobe_q <= {strobe_q[11:2], slot_q};'
bad='strobe_q <= {strobe_q[11:3], strobe_q[2] | slot_q, slot_q};'
before=$(grep -cF "$good" "$file" || true)
if [ "$before" -ne 1 ]; then
  echo "filter_spacing_bad: the strobe shift is no longer one line in bgcal_tone.sv" >&2
  exit 2
fi
sed -i "s/strobe_q <= {strobe_q\[11:2\], slot_q};/$bad/" "$file"
if [ "$(grep -cF "$bad" "$file" || true)" -ne 1 ]; then
  echo "filter_spacing_bad: the strobe shift was not changed" >&2
  exit 2
fi
echo "filter_spacing_bad: $file with the filter strobe on two adjacent edges"

# List the copy in place of the RTL
sed -e "s|^rtl/|$out/rtl/|" rtl/bgcal.f > "$out/bgcal.f"

# Build the bench on the copy
echo "filter_spacing_bad: building in $out/obj"
verilator --binary --timing -j 4 -Wno-fatal --x-initial unique -Mdir "$out/obj" \
  -f "$out/bgcal.f" -f sim/sim.f -f tb/bgcal_tb.f --top bgcal_tb -o simv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 2; }

# Run from zeros and from ones; each must stop on the assertion
status=0
for start in 0 1; do
  log="$out/$run.start$start.log"
  "$out/obj/simv" +test=$run +period_ns=1.0 +verilator+rand+reset+$start > "$log" 2>&1 || true
  failure=$(grep -m1 'filter_spacing' "$log" || true)
  if [ -n "$failure" ]; then
    echo "filter_spacing_bad: start $start: $failure"
  else
    echo "filter_spacing_bad: start $start: no filter_spacing failure, last line: $(tail -1 "$log")"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "filter_spacing_bad: the assertion failed the bad RTL, as it must"
else
  echo "filter_spacing_bad: the assertion passed a bad RTL"
fi
exit $status
