#!/bin/bash
# Reads each hand-off view back with the tool that consumes it and holds it to the database
set -u
cd "$(dirname "$0")/.."
design=nemesia_ecap
views=${VIEWS_DIR:?VIEWS_DIR names the views folder}
lef=${VIEW_LEF:-$views/lef/$design.lef}
gds=${VIEW_GDS:-$views/gds/$design.gds}
pins=${VIEW_PINS:-$views/check/database_pins.txt}
top=${VIEW_TOP:-$views/check/model_top.v}
liberty=${VIEW_LIBERTY:-$(ls "$views"/lib/$design.*.lib 2> /dev/null)}
netlist=${VIEW_NETLIST:-$views/verilog/$design.v}
supplies_netlist=${VIEW_SUPPLIES_NETLIST-$views/verilog/$design.supplies.v}
spefs=${VIEW_SPEFS:-$views/spef/$design.slow.spef $views/spef/$design.typical.spef $views/spef/$design.fast.spef}
checks=${VIEW_CHECKS:-lef gds liberty netlist}
logs=${VIEW_LOGS:-$views/check/logs}
openroad=${OPENROAD:-openroad -threads 4 -no_init -no_splash -exit}
mkdir -p "$logs"
status=0

# A check passes only on its own PASS line and a zero exit; a crash or a silent exit fails.
run() {
    local name=$1
    shift
    local log=$logs/$name.log
    "$@" > "$log" 2>&1
    local code=$?
    grep -E '^(PASS|FAIL) ' "$log"
    if [ $code -ne 0 ] || grep -q '^FAIL ' "$log" || ! grep -q '^PASS ' "$log"; then
        grep -q '^FAIL ' "$log" || echo "FAIL views_$name: exit $code without a result, see $log"
        status=1
    fi
}

for check in $checks; do
    case $check in
        lef)
            run lef env VIEW_CHECK=lef VIEW_LEF="$lef" VIEW_PINS="$pins" STAGE_SCRIPT=scripts/check_views.tcl \
                $openroad flow/source.tcl ;;
        gds)
            run gds "${PYTHON_EXE:-/opt/eda/bin/python3}" scripts/check_view_gds.py "$gds" "$pins" ;;
        liberty)
            if [ -z "$liberty" ]; then
                echo "FAIL views_liberty: no Liberty view in $views/lib"
                status=1
            fi
            for library in $liberty; do
                mode=$(basename "$library" .lib | cut -d . -f 2)
                run "liberty.$(basename "$library" .lib)" env VIEW_LIBERTY="$library" VIEW_TOP="$top" VIEW_MODE="$mode" \
                    STAGE_SCRIPT=scripts/check_view_liberty.tcl sta -no_init -no_splash -exit flow/source.tcl
            done ;;
        netlist)
            run netlist env VIEW_CHECK=netlist VIEW_NETLIST="$netlist" VIEW_SPEFS="$spefs" \
                STAGE_SCRIPT=scripts/check_views.tcl $openroad flow/source.tcl
            if [ -n "$supplies_netlist" ]; then
                run netlist.supplies env VIEW_CHECK=netlist VIEW_NETLIST="$supplies_netlist" VIEW_SPEFS= \
                    STAGE_SCRIPT=scripts/check_views.tcl $openroad flow/source.tcl
            fi ;;
        *)
            echo "FAIL views: unknown check $check"
            status=1 ;;
    esac
done
exit $status
