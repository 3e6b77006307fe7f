#!/bin/bash
# The stage-margin check fed a routed report 0.5 ns worse on clk than the margins predict, a missing
# routed report and an unreadable one: each must fail, after the consistent set passes.
set -u
cd "$(dirname "$0")/../.."
dir=${CASE_DIR:-build/closure/cases/stage_margins}
mkdir -p "$dir"
status=0

report() {
    printf '%-12s %-12s %-8s %9s %11s %9s\n' scene group check wns_ns tns_ns violations
    printf '%-12s %-12s %-8s %9s %11s %9s\n' func_slow clk setup "$1" 0.000 0 func_slow hclk setup "$2" 0.000 0 \
        func_slow asynchronous recovery 3.900 0.000 0 func_fast clk hold 0.010 0.000 0
}

report 2.300 5.900 > "$dir/synth.timing.txt"
report 1.900 2.700 > "$dir/place.timing.txt"
report 1.000 2.350 > "$dir/cts.timing.txt"
report 0.500 1.300 > "$dir/final.timing.txt"
report 0.000 1.300 > "$dir/final_worse.timing.txt"
report 0.500 1.300 | sed -e '2s/setup  *0.500/setup/' > "$dir/final_unreadable.timing.txt"
cat > "$dir/stage_margins.tcl" <<'TABLE'
set stage_margins {
    synth {clk 1.80 hclk 4.60}
    place {clk 1.40 hclk 1.40}
    cts   {clk 0.50 hclk 1.05}
}
TABLE

run() {
    env MARGIN_REPORTS="$dir" MARGIN_TABLE="$dir/stage_margins.tcl" MARGIN_OUT="$dir/stage_margins.txt" \
        MARGIN_FINAL="$dir/$1" tclsh scripts/stage_margins.tcl > "$dir/$1.log" 2>&1
}

expect_failure() {
    if run "$1"; then
        echo "FAIL case $1: the check passed"
        status=1
    elif ! grep -q "^FAIL stage_margin_error_ns: $2" "$dir/$1.log"; then
        echo "FAIL case $1: no line 'FAIL stage_margin_error_ns: $2' in $dir/$1.log"
        status=1
    else
        echo "PASS case $1: $(tail -1 "$dir/$1.log")"
    fi
}

if run final.timing.txt; then
    echo "PASS case final.timing.txt: consistent reports pass"
else
    echo "FAIL case final.timing.txt: consistent reports fail, see $dir/final.timing.txt.log"
    status=1
fi
expect_failure final_worse.timing.txt "synth clk"
expect_failure final_missing.timing.txt "no report"
expect_failure final_unreadable.timing.txt ".*unreadable line"
exit $status
