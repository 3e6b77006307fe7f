# Steps shared by the check cases, sourced from the repository root
# A case sets dir (its work folder), build where it reads the final database, and check_name (the
# name in its check's FAIL lines) where it calls expect_failure.
status=0
openroad=${OPENROAD:-openroad -threads 4 -no_init -no_splash -exit}
sram=sky130_sram_2kbyte_1rw1r_32x512_8

# The final database, its SPEF at every corner and the SRAM views in the kit folder given
require_final_inputs() {
    local kit=$1 input
    for input in "$build/final.odb" "$build/final.slow.spef" "$build/final.typical.spef" "$build/final.fast.spef" \
            "$kit/$sram.lef" "$kit/$sram.lib"; do
        if [ ! -f "$input" ]; then
            echo "FAIL case inputs: no $input"
            exit 1
        fi
    done
}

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

# Session results written by hand in folder $dir/NAME, one file a mode and corner
# (PREFIX.MODE.CORNER.txt), each printed by the function given with the mode, corner and corner name
write_results() {
    local parts=$dir/$1 prefix=$2 writer=$3 mode corner
    rm -rf "${parts:?}"
    mkdir -p "$parts"
    for mode in func shift; do
        for corner in slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95; do
            "$writer" "$mode" "${corner%:*}" "${corner#*:}" > "$parts/$prefix.$mode.${corner%:*}.txt"
        done
    done
}

# A database made by an openroad script of the case, given the script's settings as NAME=VALUE
make_database() {
    local name=$1 script=$2
    shift 2
    if ! env "$@" $openroad "$script" > "$dir/$name.make.log" 2>&1; then
        echo "FAIL case $name: no database made, see $dir/$name.make.log"
        status=1
        return 1
    fi
}

# A run of the check that must fail with a line "FAIL <check_name>: <pattern>" in its log. On a
# broken input (kind input) it must leave no report. On a missed limit (kind limit) it must still
# write its report. A missed target (kind target, the pattern being its label) must fail on that
# target alone and be marked FAIL in the report.
expect_failure() {
    local name=$1 kind=$2 pattern=$3 report=$4
    shift 4
    local log=$dir/$name.log line=$pattern
    if [ "$kind" = target ]; then
        line="$pattern: "
    fi
    if "$@" > "$log" 2>&1; then
        echo "FAIL case $name: the check passed"
    elif [ "$kind" = input ] && [ -e "$report" ]; then
        echo "FAIL case $name: the check failed but left $report"
    elif [ "$kind" != input ] && [ ! -s "$report" ]; then
        echo "FAIL case $name: the check failed without a report"
    elif ! grep -q "^FAIL $check_name: $line" "$log"; then
        echo "FAIL case $name: no line 'FAIL $check_name: $line' in $log"
    elif [ "$kind" = target ] && [ "$(grep -c "^FAIL $check_name" "$log")" != 1 ]; then
        echo "FAIL case $name: other lines 'FAIL $check_name' beside the target's in $log"
    elif [ "$kind" = target ] && ! grep -q "^$pattern .* FAIL$" "$report"; then
        echo "FAIL case $name: the report does not mark '$pattern' as failed"
    else
        echo "PASS case $name: $(grep "^FAIL $check_name: $line" "$log" | head -1)"
        return 0
    fi
    status=1
    return 1
}
