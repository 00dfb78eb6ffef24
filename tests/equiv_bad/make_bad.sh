#!/bin/bash
# Equivalence check on a netlist with one gate changed
set -euo pipefail
cd "$(dirname "$0")/../.."

lane=${LANE:-build/lane}
netlist=$lane/6_global_place.v
bad_dir=build/lane_equiv_bad
from_cell=${FROM_CELL:-AND2x2_ASAP7_75t_R}
to_cell=${TO_CELL:-OR2x2_ASAP7_75t_R}

# Build the lane through global placement
make --no-print-directory LANE="$lane" "$netlist"

# Change the cell of the first instance of one type
mkdir -p "$bad_dir"
sed "0,/^ $from_cell /s// $to_cell /" "$netlist" > "$bad_dir/6_global_place.v"
changed=$(diff "$netlist" "$bad_dir/6_global_place.v" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
    echo "equiv_bad: expected one changed line, found $changed"
    exit 1
fi
echo "equiv_bad: changed $(diff "$netlist" "$bad_dir/6_global_place.v" | grep '^>' | sed 's/^> *//')"

# Run the check on the changed netlist, which must fail
if make --no-print-directory LANE="$lane" LANE_EQUIV="$bad_dir/check" LANE_EQUIV_NETLIST="$bad_dir/6_global_place.v" lane-equiv; then
    echo "equiv_bad: FAIL, the check passed a netlist with $from_cell changed to $to_cell"
    exit 1
fi
echo "equiv_bad: PASS, the check failed the changed netlist, as it must"
