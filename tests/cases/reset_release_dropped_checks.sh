#!/bin/bash
# The reset release check fed the committed constraints, which must pass, then each mode's
# constraints with the release of hresetn made free of hold checks (the functional form before the
# repair of the release) and a missing constraint file: each must fail.
set -u
cd "$(dirname "$0")/../.."
dir=${CASE_DIR:-build/closure/cases/reset_release}
build=build/nemesia_ecap
check_name=reset_release_pins
source tests/cases/lib.sh
rm -rf "${dir:?}"
mkdir -p "$dir"
if [ ! -f "$build/synth.v" ]; then
    echo "FAIL case inputs: no $build/synth.v"
    exit 1
fi

run() {
    local report=$1
    shift
    env RESET_OUT="$report" "$@" $openroad scripts/reset_release.tcl
}

if run "$dir/committed.txt" > "$dir/committed.log" 2>&1; then
    echo "PASS case committed: $(tail -1 "$dir/committed.log")"
else
    echo "FAIL case committed: the committed constraints fail, see $dir/committed.log"
    status=1
fi
for mode in func shift; do
    cp "constraints/nemesia_ecap.$mode.sdc" "$dir/$mode.hold_free.sdc"
    echo 'set_false_path -hold -from [get_ports hresetn]' >> "$dir/$mode.hold_free.sdc"
done
expect_failure func_hold_free limit "[0-9]* checks missing at the pins that hresetn clears, e.g. func_fast removal" \
    "$dir/func_hold_free.txt" run "$dir/func_hold_free.txt" RESET_SDC_FUNC="$dir/func.hold_free.sdc"
expect_failure shift_hold_free limit "[0-9]* checks missing at the pins that hresetn clears, e.g. shift_fast removal" \
    "$dir/shift_hold_free.txt" run "$dir/shift_hold_free.txt" RESET_SDC_SHIFT="$dir/shift.hold_free.sdc"
expect_failure func_missing input "no func constraints" \
    "$dir/func_missing.txt" run "$dir/func_missing.txt" RESET_SDC_FUNC="$dir/none.sdc"
exit $status
