#!/bin/bash
# The clock report run on a build folder without the slow-corner SPEF and on one whose slow-corner
# SPEF is cut off in the middle, and its table fed session results with a cut line and with a clock
# that has no sinks: each must fail and leave no report, after a consistent set of results passes.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build/nemesia_ecap}
kit=${CLOCK_KIT:-build/kit}
dir=${CASE_DIR:-build/clock_cases}
sram=sky130_sram_2kbyte_1rw1r_32x512_8
status=0
for input in "$build/final.odb" "$build/final.slow.spef" "$build/final.typical.spef" "$build/final.fast.spef" \
        "$kit/$sram.lef" "$kit/$sram.lib"; do
    if [ ! -f "$input" ]; then
        echo "FAIL case inputs: no $input"
        exit 1
    fi
done

# A build folder of the case, with links to the final database and to the SPEF of each corner named
case_build() {
    local name=$1 corner
    shift
    rm -rf "${dir:?}/$name"
    mkdir -p "$dir/$name/nemesia_ecap"
    ln -s "$(readlink -f "$build/final.odb")" "$dir/$name/nemesia_ecap/final.odb"
    for corner in "$@"; do
        ln -s "$(readlink -f "$build/final.$corner.spef")" "$dir/$name/nemesia_ecap/final.$corner.spef"
    done
}

expect_failure() {
    local name=$1 pattern=$2
    local folder=$dir/$name/nemesia_ecap
    if make -s BUILD="$folder" CLOCK_KIT="$kit" clock-report > "$dir/$name.log" 2>&1; then
        echo "FAIL case $name: the report passed"
        status=1
    elif [ -e "$folder/reports/clock_tree.txt" ]; then
        echo "FAIL case $name: the report failed but left $folder/reports/clock_tree.txt"
        status=1
    elif ! grep -q "^FAIL clock_tree: $pattern" "$dir/$name.log"; then
        echo "FAIL case $name: no line 'FAIL clock_tree: $pattern' in $dir/$name.log"
        status=1
    else
        echo "PASS case $name: $(grep '^FAIL clock_tree' "$dir/$name.log" | head -1)"
    fi
}

case_build missing_spef typical fast
expect_failure missing_spef "no .*/final.slow.spef"

case_build cut_spef typical fast
spef=$(readlink -f "$build/final.slow.spef")
head -c $(($(stat -c %s "$spef") / 2)) "$spef" > "$dir/cut_spef/nemesia_ecap/final.slow.spef"
expect_failure cut_spef "reading .*final.slow.spef"

# session results written by hand, for the table alone
results() {
    local parts=$dir/$1 mode corner name
    rm -rf "${parts:?}"
    mkdir -p "$parts"
    for mode in func shift; do
        for corner in slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95; do
            name=${corner#*:}
            corner=${corner%:*}
            cat > "$parts/clock_tree.$mode.$corner.txt" <<RESULT
scene $mode $name /case/final.odb /case/final.$corner.spef
clock clk registers 7967 macros 12 register_min 3.592 register_max 5.400 macro_min 4.406 macro_max 5.301 mean 4.364 spread 1.809 setup_skew 2.942 hold_skew -2.261
clock hclk registers 595 macros 0 register_min 2.317 register_max 3.132 macro_min - macro_max - mean 2.804 spread 0.815 setup_skew 1.990 hold_skew -1.126
hold_buffers 4497 outside_list 0 masters sky130_fd_sc_hd__clkdlybuf4s25_2 4403 sky130_fd_sc_hd__buf_2 94
RESULT
        done
    done
}

table() {
    env CLOCK_STEP=table CLOCK_PARTS="$dir/$1" CLOCK_REPORT="$dir/$1/clock_tree.txt" \
        tclsh scripts/clock_tree_report.tcl > "$dir/$1.log" 2>&1
}

expect_table_failure() {
    local name=$1 pattern=$2
    if table "$name"; then
        echo "FAIL case $name: the table passed"
        status=1
    elif [ -e "$dir/$name/clock_tree.txt" ]; then
        echo "FAIL case $name: the table failed but left $dir/$name/clock_tree.txt"
        status=1
    elif ! grep -q "^FAIL clock_tree: $pattern" "$dir/$name.log"; then
        echo "FAIL case $name: no line 'FAIL clock_tree: $pattern' in $dir/$name.log"
        status=1
    else
        echo "PASS case $name: $(grep '^FAIL clock_tree' "$dir/$name.log" | head -1)"
    fi
}

results consistent_table
if table consistent_table; then
    echo "PASS case consistent_table: consistent results make a table"
else
    echo "FAIL case consistent_table: consistent results fail, see $dir/consistent_table.log"
    status=1
fi

results cut_line
sed -i -e '3s/ setup_skew.*$//' "$dir/cut_line/clock_tree.shift.typical.txt"
expect_table_failure cut_line ".*clock_tree.shift.typical.txt: unread line"

results no_sinks
sed -i -e '3s/registers 595 macros 0/registers 0 macros 0/' "$dir/no_sinks/clock_tree.func.fast.txt"
expect_table_failure no_sinks ".*hclk has no sinks"
exit $status
