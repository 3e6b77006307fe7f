#!/bin/bash
# The power report on a build folder without the typical SPEF must fail before it writes a report,
# and with an activity file that annotates no pin it must fail too.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build/nemesia_ecap}
kit=${POWER_KIT:-build/kit}
activity=${POWER_ACTIVITY:-build/signoff/nemesia_ecap/activity/activity.tcl}
dir=${CASE_DIR:-build/closing_cases/power_groups}
sram=sky130_sram_2kbyte_1rw1r_32x512_8
status=0
for input in "$build/final.odb" "$build/final.typical.spef" "$kit/$sram.lib" "$activity"; do
    if [ ! -f "$input" ]; then
        echo "FAIL case inputs: no $input"
        exit 1
    fi
done
rm -rf "${dir:?}"
mkdir -p "$dir/missing_spef/nemesia_ecap"
ln -s "$(readlink -f "$build/final.odb")" "$dir/missing_spef/nemesia_ecap/final.odb"

report() {
    local name=$1
    shift
    env POWER_KIT="$kit" POWER_OUT="$dir/$name/power" "$@" \
        openroad -threads 4 -no_init -no_splash -exit scripts/power_groups.tcl > "$dir/$name.log" 2>&1
}

if report missing_spef BUILD_DIR="$dir/missing_spef/nemesia_ecap" POWER_ACTIVITY="$activity"; then
    echo "FAIL case missing_spef: the report passed"
    status=1
elif [ -e "$dir/missing_spef/power/power_groups.txt" ] \
        || ! grep -q "^FAIL power_groups: no .*/final.typical.spef" "$dir/missing_spef.log"; then
    echo "FAIL case missing_spef: no failure on the missing SPEF, or a report left, see $dir/missing_spef.log"
    status=1
else
    echo "PASS case missing_spef: $(grep '^FAIL power_groups' "$dir/missing_spef.log")"
fi

mkdir -p "$dir/no_activity"
echo "# no pin annotated" > "$dir/no_activity/activity.tcl"
if report no_activity BUILD_DIR="$build" POWER_ACTIVITY="$dir/no_activity/activity.tcl"; then
    echo "FAIL case no_activity: the report passed"
    status=1
elif [ -e "$dir/no_activity/power/power_groups.txt" ] \
        || ! grep -q "^FAIL power_groups: [1-9][0-9]* pins without workload activity" "$dir/no_activity.log"; then
    echo "FAIL case no_activity: no failure on the missing activity, or a report left, see $dir/no_activity.log"
    status=1
else
    echo "PASS case no_activity: $(grep '^FAIL power_groups' "$dir/no_activity.log" | cut -c1-100)"
fi
exit $status
