#!/bin/bash
# The floorplan check run on copies of the power-grid database, one with every met5 strap of VDD and
# VSS moved 2.72 um south (the phase of release 1.0) and one without met5 straps: each must fail on
# the joint with the twin, where the database as built passes it.
set -u
cd "$(dirname "$0")/../.."
database=${CASE_DB:-build/nemesia_ecap/pdn.odb}
dir=${CASE_DIR:-build/floorplan_cases}
source tests/cases/lib.sh
mkdir -p "$dir"
if [ ! -f "$database" ]; then
    echo "FAIL case inputs: no $database"
    exit 1
fi

# A copy with the met5 straps shifted by CASE_SHIFT um, or removed if it is empty. The vias under
# them stay where they are, since the check reads the straps alone.
cat > "$dir/move_straps.tcl" <<'TCL'
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set shift ""
if {$::env(CASE_SHIFT) ne ""} {
    set shift [expr {round($::env(CASE_SHIFT) * [$block getDbUnitsPerMicron])}]
}
set count 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia] || [$layer getName] ne "met5"} continue
            if {$shift ne ""} {
                odb::dbSBox_create $swire $layer [$box xMin] [expr {[$box yMin] + $shift}] \
                    [$box xMax] [expr {[$box yMax] + $shift}] [$box getWireShapeType] [$box getDirection]
            }
            odb::dbSBox_destroy $box
            incr count
        }
    }
}
if {$count == 0} {
    error "no met5 strap in $::env(CASE_DB)"
}
puts "$count met5 straps [expr {$shift eq "" ? "removed" : "moved by $::env(CASE_SHIFT) um"}]"
write_db $::env(CASE_OUT)
TCL

check() {
    local name=$1 database=$2
    env CHECK_DB="$database" STAGE_SCRIPT=scripts/check_floorplan.tcl $openroad flow/source.tcl > "$dir/$name.log" 2>&1
}

# The joint's FAIL line is followed by its figures, indented by five spaces.
expect_joint_failure() {
    local name=$1 offset=$2 pattern=$3
    rm -f "$dir/$name.odb"
    make_database "$name" "$dir/move_straps.tcl" CASE_DB="$database" CASE_SHIFT="$offset" \
        CASE_OUT="$dir/$name.odb" || return
    if check "$name" "$dir/$name.odb"; then
        echo "FAIL case $name: the check passed"
        status=1
    elif ! grep -q "^FAIL met5_joint: " "$dir/$name.log" || ! grep -q "^     $pattern" "$dir/$name.log"; then
        echo "FAIL case $name: no line 'FAIL met5_joint' with '$pattern' in $dir/$name.log"
        status=1
    else
        echo "PASS case $name: $(grep "^     $pattern" "$dir/$name.log" | head -1 | sed -e 's/^ *//')"
    fi
}

# Other checks may fail on an early database (the scan chains are stitched at placement), so only
# the joint's line is read here.
check as_built "$database"
if grep -q "^PASS met5_joint: " "$dir/as_built.log"; then
    echo "PASS case as_built: $(grep '^PASS met5_joint' "$dir/as_built.log" | cut -c 1-120)"
else
    echo "FAIL case as_built: no line 'PASS met5_joint' in $dir/as_built.log"
    status=1
fi

expect_joint_failure release_phase -2.72 "VSS straps .* apart across the joint"
expect_joint_failure no_straps "" "VSS has 0 met5 straps"
exit $status
