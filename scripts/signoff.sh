#!/bin/bash
# Sign-off of the final database, then the project's own checks; every one runs, and any miss fails
set -u

# The whole script is one function, which bash reads completely before it runs.
main() {
    cd "$(dirname "$0")/.."
    build=build/nemesia_ecap
    logs=$build/logs
    summary=$build/reports/signoff_summary.txt
    mkdir -p "$logs" "$build/reports"
    : > "$summary"
    status=0

    record() {
        local name=$1 result=$2 detail=$3
        printf '%-16s %-5s %s\n' "$name" "$result" "$detail" | tee -a "$summary"
    }

    own() {
        local name=$1
        shift
        if "$@" > "$logs/own.$name.log" 2>&1; then
            record "$name" PASS "$logs/own.$name.log"
        else
            local reason
            reason=$(grep -E '^FAIL' "$logs/own.$name.log" | head -1)
            record "$name" FAIL "$logs/own.$name.log: ${reason:-$(tail -1 "$logs/own.$name.log")}"
            status=1
        fi
    }

    # Sign-off, both modes at every corner, runs beside the own checks, which only read what it
    # reads; its verdict is taken when they are done.
    signoff run signoff/nemesia_ecap.toml -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_ARGS:-} > "$logs/signoff.log" 2>&1 &
    signoff_pid=$!

    # own checks on the final database and netlist, which are taken as built
    # With final.odb held old below, make keeps a wire file of an earlier final database, which the
    # RC check then refuses: run 20's third and fourth calls failed rc_table and closure_cases so.
    if [ "$build/rc/final.nets.txt" -ot "$build/final.odb" ]; then
        rm -f "$build/rc/final.nets.txt"
    fi
    built=""
    for file in synth.v groute.odb final.odb final.v reports/place.timing.txt reports/cts.timing.txt \
            reports/final.timing.txt; do
        built="$built -o $build/$file"
    done
    own scan_sim make $built scan-sim SCAN_DB=$build/final.odb SCAN_CHAINS=$build/reports/scan_chains.txt
    own xprop make $built xprop XPROP_NETLIST=$build/final.v
    own floorplan make $built check-floorplan CHECK_DB=$build/final.odb
    own floorplan_cases make $built check-floorplan-cases
    own reset_release make $built reset-release
    own reset_release_cases make $built reset-release-cases
    own rc_table make $built rc-check
    own stage_margins make $built stage-margins
    own closure_cases make $built closure-cases

    # clock tree report and hand-off views of the final database
    own clock_report make $built clock-report
    own clock_report_cases make $built clock-report-cases
    own views make $built views
    own views_cases make $built views-cases

    # antenna diodes, and slew, load and antennas on the final extraction
    own diodes make $built diode-check
    own diodes_cases make $built diode-check-cases
    own final_drv make $built final-drv
    own final_drv_cases make $built final-drv-cases

    wait $signoff_pid
    code=$?
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$logs/signoff.log" | tail -1)
    record signoff "${verdict:-none}" "exit $code, $logs/signoff.log"
    case "$verdict" in
        "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
        *) status=1 ;;
    esac

    # power by net group, on the activity that the sign-off's power check wrote
    own power_groups make $built power-groups
    own power_groups_cases make $built power-groups-cases

    return $status
}

main "$@"
