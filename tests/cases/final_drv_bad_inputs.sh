#!/bin/bash
# The final read run on the final database with set_max_transition 0.1 on the design, which must
# list pins and fail with its report written, and on a build folder without the slow-corner SPEF,
# which must fail without one. Its table fed an antenna net must fail too, and a cut line must fail
# without a report, after a clean set of reads passes.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build/nemesia_ecap}
kit=${DRV_KIT:-build/kit}
dir=${CASE_DIR:-build/closing_cases/final_drv}
check_name=final_drv
source tests/cases/lib.sh
require_final_inputs "$kit"

case_build tight_slew slow typical fast
folder=$dir/tight_slew/nemesia_ecap
expect_failure tight_slew limit "func ss_100C_1v60: [1-9][0-9]* pins over the slew limit" \
    "$folder/reports/final_drv.txt" env DRV_MAX_TRANSITION=0.1 make -s BUILD="$folder" DRV_KIT="$kit" final-drv

case_build missing_spef typical fast
folder=$dir/missing_spef/nemesia_ecap
expect_failure missing_spef input "no .*/final.slow.spef" "$folder/reports/final_drv.txt" \
    make -s BUILD="$folder" DRV_KIT="$kit" final-drv

# reads written by hand, for the table alone
session_read() {
    local mode=$1 corner=$2 name=$3 check
    echo "scene $mode $name /case/final.odb /case/final.$corner.spef max_transition sdc"
    for check in slew capacitance fanout; do
        echo "$check 0 worst - - - -"
    done
}

reads() {
    write_results "$1" final_drv session_read
    echo "antennas /case/final.odb nets 0 pins 0" > "$dir/$1/final_drv.antennas.txt"
}

table() {
    env DRV_STEP=table DRV_PARTS="$dir/$1" DRV_REPORT="$dir/$1/final_drv.txt" tclsh scripts/final_drv.tcl
}

reads clean
if table clean > "$dir/clean.log" 2>&1 && grep -q "^PASS" "$dir/clean/final_drv.txt"; then
    echo "PASS case clean: reads without a pin or an antenna net pass"
else
    echo "FAIL case clean: clean reads fail, see $dir/clean.log"
    status=1
fi

reads antenna_net
echo "antennas /case/final.odb nets 1 pins 2" > "$dir/antenna_net/final_drv.antennas.txt"
expect_failure antenna_net limit "1 nets and 2 pins over the antenna rule" "$dir/antenna_net/final_drv.txt" \
    table antenna_net

reads cut_line
sed -i -e 's/^capacitance 0 worst - - - -$/capacitance 3 worst/' "$dir/cut_line/final_drv.shift.fast.txt"
expect_failure cut_line input ".*final_drv.shift.fast.txt: unread line" "$dir/cut_line/final_drv.txt" table cut_line
exit $status
