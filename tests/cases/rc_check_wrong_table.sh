#!/bin/bash
# The RC check fed the committed table with every capacitance halved, the table with capacitance
# moved from met2 to met1 (right in total, wrong per layer), a net file cut off in a line, a net
# file older than the database that it names, and a missing database: each must fail.
set -u
cd "$(dirname "$0")/../.."
dir=${CASE_DIR:-build/closure/cases/rc_check}
groute=${RC_GROUTE_DB:-build/nemesia_ecap/groute.odb}
nets=${RC_NETS:-build/nemesia_ecap/rc/final.nets.txt}
table=${RC_TABLE:-flow/nemesia_ecap/rc_table.tcl}
openroad=${OPENROAD:-openroad -threads 4 -no_init -no_splash -exit}
mkdir -p "$dir"
status=0
for input in "$groute" "$nets" "$table"; do
    if [ ! -f "$input" ]; then
        echo "FAIL case inputs: no $input"
        exit 1
    fi
done

awk '{ for (i = 1; i < NF; i++) if ($i == "-capacitance") $(i + 1) = sprintf("%.4e", $(i + 1) * 0.5); print }' \
    "$table" > "$dir/half_capacitance.tcl"
awk '{ scale = /-layer met1 / ? 1.3 : /-layer met2 / ? 0.7 : 1
       for (i = 1; i < NF; i++) if ($i == "-capacitance") $(i + 1) = sprintf("%.4e", $(i + 1) * scale); print }' \
    "$table" > "$dir/met1_for_met2.tcl"
{ head -n 40 "$nets"; sed -n 41p "$nets" | cut -d " " -f 1-3; } > "$dir/cut_off.nets.txt"
sed -e "1s|^# signal nets of [^:]*:|# signal nets of $dir/rebuilt.odb:|" "$nets" > "$dir/stale.nets.txt"
touch -d "1 hour ago" "$dir/stale.nets.txt"
touch "$dir/rebuilt.odb"

run() {
    local name=$1
    shift
    env RC_GROUTE_DB="$groute" RC_NETS="$nets" RC_TABLE="$table" RC_REPORT="$dir/$name.txt" "$@" \
        $openroad scripts/rc_check.tcl > "$dir/$name.log" 2>&1
}

expect_failure() {
    local name=$1 line=$2
    shift 2
    if run "$name" "$@"; then
        echo "FAIL case $name: the check passed"
        status=1
    elif ! grep -q "^$line" "$dir/$name.log"; then
        echo "FAIL case $name: no line '$line' in $dir/$name.log"
        status=1
    else
        echo "PASS case $name: $(grep '^FAIL' "$dir/$name.log" | tail -1)"
    fi
}

expect_failure half_capacitance "FAIL rc_wire_cap_error_pct: slow -" RC_TABLE="$dir/half_capacitance.tcl"
expect_failure met1_for_met2 "FAIL rc_layer_cap_error_pct: slow met1 +" RC_TABLE="$dir/met1_for_met2.tcl"
# The total of that table must still pass, so that only the layer limit catches it.
if ! grep -q "^PASS rc_wire_cap_error_pct: slow" "$dir/met1_for_met2.log"; then
    echo "FAIL case met1_for_met2: the total at slow did not pass"
    status=1
fi
expect_failure cut_off "FAIL rc_wire_cap_error_pct: .*fields, the header has" RC_NETS="$dir/cut_off.nets.txt"
expect_failure stale "FAIL rc_wire_cap_error_pct: .*is older than its database" RC_NETS="$dir/stale.nets.txt"
expect_failure missing_database "FAIL rc_wire_cap_error_pct: no " RC_GROUTE_DB="$dir/missing.odb"
exit $status
