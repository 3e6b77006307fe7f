#!/bin/bash
# The view checks fed a LEF without one pin, a stream without one pin, a Liberty model without one
# port's arcs, a SPEF without one net and a netlist with an unknown cell, and the Liberty-to-flat
# comparison fed a model with one slow output and a flat table without one row: each must fail.
set -u
cd "$(dirname "$0")/../.."
design=nemesia_ecap
views=${VIEWS_DIR:?VIEWS_DIR names the views folder}
dir=$views/cases
python=${PYTHON_EXE:-/opt/eda/bin/python3}
mkdir -p "$dir"
status=0
for input in lef/$design.lef gds/$design.gds lib/$design.func.ss_100C_1v60.lib spef/$design.slow.spef \
        verilog/$design.v; do
    if [ ! -s "$views/$input" ]; then
        echo "FAIL case inputs: no $views/$input"
        exit 1
    fi
done

# LEF: the pin trig_valid left out
awk '/^  PIN trig_valid$/ { skip = 1 } !skip { print } /^  END trig_valid$/ { skip = 0 }' \
    "$views/lef/$design.lef" > "$dir/pin_missing.lef"

# stream: the pin shape and label of trig_valid deleted
"$python" - "$views/gds/$design.gds" "$dir/pin_missing.gds" <<'PYTHON'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
deleted = 0
for datatype in (5, 16):
    shapes = top.shapes(layout.layer(69, datatype))
    for shape in list(shapes.each()):
        if shape.is_text() and shape.text.string == "trig_valid":
            point = shape.text.trans.disp
            for pin in list(top.shapes(layout.layer(69, 16)).each()):
                if not pin.is_text() and pin.bbox().contains(db.Point(point.x, point.y)):
                    top.shapes(layout.layer(69, 16)).erase(pin)
                    deleted += 1
            shapes.erase(shape)
            deleted += 1
if deleted != 2:
    sys.exit(f"deleted {deleted} shapes of trig_valid, expected its label and pin")
layout.write(sys.argv[2])
PYTHON

# Liberty: the checks of rec_ready dropped, the pin kept
"$python" - "$views/lib/$design.func.ss_100C_1v60.lib" "$dir/$design.func.ss_100C_1v60.lib" <<'PYTHON'
import sys


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit("unbalanced group")


text = open(sys.argv[1]).read()
start = text.index('pin("rec_ready")')
end = group_end(text, start)
group = text[start:end]
removed = 0
while "timing()" in group:
    first = group.index("timing()")
    group = group[:first] + group[group_end(group, first):]
    removed += 1
if not removed:
    sys.exit("rec_ready has no arcs to remove")
open(sys.argv[2], "w").write(text[:start] + group + text[end:])
PYTHON

# SPEF: the parasitics of rec_ready's net deleted
awk '$1 == "*D_NET" && ($2 == "rec_ready" || $2 == "\\rec_ready") { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
    "$views/spef/$design.slow.spef" > "$dir/net_missing.spef"
if cmp -s "$views/spef/$design.slow.spef" "$dir/net_missing.spef"; then
    # A name map stands for the net in the D_NET lines.
    index=$(awk '$2 == "rec_ready" && $1 ~ /^\*[0-9]+$/ { print $1; exit }' "$views/spef/$design.slow.spef")
    awk -v index_name="$index" '$1 == "*D_NET" && $2 == index_name { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
        "$views/spef/$design.slow.spef" > "$dir/net_missing.spef"
fi

# netlist: one buffer of an unknown cell
sed -e '0,/^ sky130_fd_sc_hd__buf_4 /s// sky130_fd_sc_hd__buf_5 /' "$views/verilog/$design.v" > "$dir/unknown_cell.v"

# Liberty against flat timing: trig_busy 0.2 ns slower in the model, and a flat row missing
flat=$views/work/compare/flat.txt
if [ ! -s "$flat" ]; then
    echo "FAIL case inputs: no $flat, run make views first"
    exit 1
fi
grep -v '^row record out ' "$flat" > "$dir/flat_row_missing.txt"
"$python" - "$views/lib/$design.func.ss_100C_1v60.lib" "$dir/slow_trig_busy.lib" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("trig_busy")')
end = text.index("pin(", start + 1)


def slower(match):
    values = ",".join(f"{float(value) + 0.2:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


group, count = re.subn(r'(cell_(?:rise|fall)\([^)]*\) \{\s*index_1\([^)]*\);\s*)values\("([^"]*)"\)', slower,
                       text[start:end])
if count != 2:
    sys.exit(f"changed {count} delay tables of trig_busy, expected 2")
open(sys.argv[2], "w").write(text[:start] + group + text[end:])
PYTHON

compare() {
    local name=$1 pattern=$2
    shift 2
    if env COMPARE_STEP=model COMPARE_TABLE="$dir/$name.txt" STAGE_SCRIPT=scripts/liberty_vs_flat.tcl "$@" \
            sta -no_init -no_splash -exit flow/source.tcl > "$dir/$name.log" 2>&1; then
        echo "FAIL case $name: the comparison passed"
        status=1
    elif ! grep -q "^FAIL liberty_vs_flat: .*$pattern" "$dir/$name.log"; then
        echo "FAIL case $name: no line 'FAIL liberty_vs_flat: ...$pattern' in $dir/$name.log"
        status=1
    else
        echo "PASS case $name: $(grep '^FAIL' "$dir/$name.log" | head -1 | cut -c 1-200)"
    fi
}

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if env VIEW_LOGS="$dir/$name" VIEW_SUPPLIES_NETLIST= "$@" scripts/check_views.sh > "$dir/$name.log" 2>&1; then
        echo "FAIL case $name: the check passed"
        status=1
    elif ! grep -q "^FAIL views_.*$pattern" "$dir/$name.log"; then
        echo "FAIL case $name: no line 'FAIL views_...$pattern' in $dir/$name.log"
        status=1
    else
        echo "PASS case $name: $(grep '^FAIL' "$dir/$name.log" | head -1 | cut -c 1-200)"
    fi
}

expect_failure lef_pin_missing "database shapes not in the LEF: pin trig_valid" \
    VIEW_CHECKS=lef VIEW_LEF="$dir/pin_missing.lef"
expect_failure gds_pin_missing "database pins not in the stream: trig_valid" \
    VIEW_CHECKS=gds VIEW_GDS="$dir/pin_missing.gds"
expect_failure liberty_arcs_missing "without an arc or check (rec_ready)" \
    VIEW_CHECKS=liberty VIEW_LIBERTY="$dir/$design.func.ss_100C_1v60.lib"
expect_failure spef_net_missing "without parasitics: rec_ready" \
    VIEW_CHECKS=netlist VIEW_SPEFS="$dir/net_missing.spef"
expect_failure netlist_unknown_cell "does not link: .*sky130_fd_sc_hd__buf_5" \
    VIEW_CHECKS=netlist VIEW_NETLIST="$dir/unknown_cell.v"
compare liberty_slow_output "trigger out differs by -0.2" COMPARE_LIBRARY="$dir/slow_trig_busy.lib"
compare flat_row_missing "record out: no flat path" COMPARE_FLAT="$dir/flat_row_missing.txt"
exit $status
