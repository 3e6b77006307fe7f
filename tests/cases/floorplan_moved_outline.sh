#!/bin/bash
# The floorplan check run on a copy of the power-grid database whose die and core are one row
# taller than the fixed outline, and on the synthesized netlist with a fifth of its standard cells
# counted twice (about 1.1 points more utilization): each must fail, where the database and netlist
# as built pass.
set -u
cd "$(dirname "$0")/../.."
database=${CASE_DB:-build/nemesia_ecap/pdn.odb}
netlist=${CASE_NETLIST:-build/nemesia_ecap/synth.v}
dir=${CASE_DIR:-build/floorplan_cases}
source tests/cases/lib.sh
mkdir -p "$dir"
for input in "$database" "$netlist"; do
    if [ ! -f "$input" ]; then
        echo "FAIL case inputs: no $input"
        exit 1
    fi
done

# A copy with die and core raised by CASE_ROWS rows at the north edge
cat > "$dir/move_outline.tcl" <<'TCL'
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rise [expr {$::env(CASE_ROWS) * $row_height}]
foreach {box setter} [list [$block getDieArea] setDieArea [$block getCoreArea] setCoreArea] {
    $block $setter [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + $rise}]]
}
puts "die and core raised by $::env(CASE_ROWS) rows ([expr {$rise / double([$block getDbUnitsPerMicron])}] um)"
write_db $::env(CASE_OUT)
TCL

check() {
    local name=$1 database=$2 netlist=$3
    env CHECK_DB="$database" CHECK_NETLIST="$netlist" STAGE_SCRIPT=scripts/check_floorplan.tcl \
        $openroad flow/source.tcl > "$dir/$name.log" 2>&1
}

# Other checks may fail on an early database (the scan chains are stitched at placement), so only
# the line of the check under test is read.
expect_line() {
    local name=$1 verdict=$2 check_name=$3
    if grep -q "^$verdict $check_name: " "$dir/$name.log"; then
        echo "PASS case $name: $(grep "^$verdict $check_name: " "$dir/$name.log" | head -1 | cut -c 1-140)"
    else
        echo "FAIL case $name: no line '$verdict $check_name' in $dir/$name.log"
        status=1
    fi
}

check outline_as_built "$database" "$netlist"
expect_line outline_as_built PASS outline
expect_line outline_as_built PASS utilization

rm -f "$dir/moved_outline.odb"
if make_database moved_outline "$dir/move_outline.tcl" CASE_DB="$database" CASE_ROWS=1 \
        CASE_OUT="$dir/moved_outline.odb"; then
    check moved_outline "$dir/moved_outline.odb" "$netlist"
    expect_line moved_outline FAIL outline
fi

# Instance lines alone are counted, so a fifth of them written twice adds that much cell area.
awk '/^ *sky130_fd_sc_hd__[a-z0-9_]+ +[^ ]+ *\($/ && ++count % 5 == 0 { print } { print }' "$netlist" \
    > "$dir/grown_netlist.v"
check grown_netlist "$database" "$dir/grown_netlist.v"
expect_line grown_netlist FAIL utilization
exit $status
