#!/usr/bin/env bash
# deliberate test bugs: each input below must make scripts/check_floorplan.tcl fail
set -euo pipefail

cd "$(dirname "$0")/.."
placed_db=${PLACED_DB:-build/flow/3_gpl.odb}
work=${WORK:-build/tests/floorplan}
mkdir -p "$work"

openroad=(openroad -no_init -exit -threads 4)
status=0

expect_failure() {
    local name=$1 pattern=$2 log=$work/$1.log
    shift 2
    if env "$@" "${openroad[@]}" scripts/check_floorplan.tcl > "$log" 2>&1; then
        echo "FAIL $name: the check passed"
        status=1
    elif grep -q "^FAIL $pattern" "$log"; then
        echo "PASS $name: $(grep "^FAIL $pattern" "$log")"
    else
        echo "FAIL $name: no 'FAIL $pattern' line in $log"
        status=1
    fi
}

# a north pin moved to the south edge
PLACED_DB=$placed_db FAULTY_DB=$work/moved_pin.odb "${openroad[@]}" tests/faults/moved_pin.tcl > "$work/moved_pin_build.log" 2>&1
expect_failure moved_pin pins PLACED_DB="$work/moved_pin.odb"

# a netlist grown past the outline's density
PLACED_DB=$placed_db FAULTY_DB=$work/grown_netlist.odb "${openroad[@]}" tests/faults/grown_netlist.tcl > "$work/grown_netlist_build.log" 2>&1
expect_failure grown_netlist utilization PLACED_DB="$work/grown_netlist.odb"

# a pending row with no failing item under it
printf 'floorplan_outline     2.0%% off the 2:1 ratio\n' > "$work/stale_pending"
expect_failure stale_row pending_rows PLACED_DB="$placed_db" PENDING_FILE="$work/stale_pending"

# signals allowed up to M8
sed 's/-signal M\([0-9]\)-M7/-signal M\1-M8/' flow/global_place.tcl > "$work/global_place.tcl"
settings=$(ls flow/*.tcl flow/*.mk | grep -v global_place.tcl | tr '\n' ' ')
expect_failure routing_layer routing_layers PLACED_DB="$placed_db" FLOW_SETTINGS="$settings $work/global_place.tcl"

exit $status
