#!/bin/bash
# The diode check run on small databases made here: 3,000 diodes with at most 10 on one net must
# pass, while one with 11 diodes on one net and one with 3,001 diodes must each fail on that target
# and still write the report. A missing database and a count with a cut line must fail without one.
set -u
cd "$(dirname "$0")/../.."
dir=${CASE_DIR:-build/closing_cases/diodes}
check_name=diodes
source tests/cases/lib.sh
mkdir -p "$dir"

# A database of diodes alone, given the number on each net in turn
cat > "$dir/make_database.tcl" <<'TCL'
source flow/nemesia_ecap/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] case]
set master [$db findMaster $diode_cell]
set count 0
set index 0
foreach number $::env(CASE_NETS) {
    set net [odb::dbNet_create $block net$index]
    incr index
    for {set i 0} {$i < $number} {incr i} {
        incr count
        [[odb::dbInst_create $block $master diode_$count] findITerm DIODE] connect $net
    }
}
write_db $::env(CASE_DB)
TCL

case_database() {
    local name=$1 nets=$2
    rm -rf "${dir:?}/$name"
    mkdir -p "$dir/$name/nemesia_ecap"
    make_database "$name" "$dir/make_database.tcl" CASE_NETS="$nets" CASE_DB="$dir/$name/nemesia_ecap/final.odb" \
        || return 1
    ln -s final.odb "$dir/$name/nemesia_ecap/groute.odb"
}

check() {
    make -s BUILD="$dir/$1/nemesia_ecap" diode-check
}

expect_check_failure() {
    expect_failure "$1" "$2" "$3" "$dir/$1/nemesia_ecap/reports/diodes.txt" check "$1"
}

tens() {
    printf '10 %.0s' $(seq "$1")
}

if case_database at_limits "$(tens 300)"; then
    if check at_limits > "$dir/at_limits.log" 2>&1 \
            && grep -q "^final *3000 *300 *0 *10 (net0)" "$dir/at_limits/nemesia_ecap/reports/diodes.txt"; then
        echo "PASS case at_limits: 3,000 diodes, 10 on one net, pass"
    else
        echo "FAIL case at_limits: 3,000 diodes with 10 on one net do not pass, see $dir/at_limits.log"
        status=1
    fi
fi

case_database crowded_net "1 11 2" && expect_check_failure crowded_net target "most on one net"

case_database too_many "$(tens 300) 1" && expect_check_failure too_many target "diodes"

if case_database no_groute "2"; then
    rm "$dir/no_groute/nemesia_ecap/groute.odb"
    expect_check_failure no_groute input "no .*/groute.odb"
fi

# a count written without its net, for the table alone
rm -rf "${dir:?}/cut_line"
mkdir -p "$dir/cut_line"
echo "database /case/final.odb diodes 12 nets 2 unconnected 0 most 11" > "$dir/cut_line/diodes.final.txt"
echo "database /case/groute.odb diodes 12 nets 2 unconnected 0 most 11 net net1" > "$dir/cut_line/diodes.groute.txt"
expect_failure cut_line input ".*diodes.final.txt: unread line" "$dir/cut_line/diodes.txt" \
    env DIODE_STEP=table DIODE_PARTS="$dir/cut_line" DIODE_REPORT="$dir/cut_line/diodes.txt" tclsh scripts/diode_check.tcl
exit $status
