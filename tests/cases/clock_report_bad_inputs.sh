#!/bin/bash
# The clock report run on a build folder without the slow-corner SPEF and on one whose slow-corner
# SPEF is cut off in the middle, and its table fed session results with a cut line, with a clock
# that has no sinks and without one delay line: each must fail and leave no report. Then the
# table fed results that miss one release target each: each must fail on that target alone and
# still write the report. A consistent set of results passes first.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build/nemesia_ecap}
kit=${CLOCK_KIT:-build/kit}
dir=${CASE_DIR:-build/clock_cases}
check_name=clock_tree
source tests/cases/lib.sh
require_final_inputs "$kit"

# the report run on a case's build folder, which must fail on its input
expect_report_failure() {
    local name=$1 pattern=$2
    local folder=$dir/$name/nemesia_ecap
    expect_failure "$name" input "$pattern" "$folder/reports/clock_tree.txt" \
        make -s BUILD="$folder" CLOCK_KIT="$kit" clock-report
}

case_build missing_spef typical fast
expect_report_failure missing_spef "no .*/final.slow.spef"

case_build cut_spef typical fast
spef=$(readlink -f "$build/final.slow.spef")
head -c $(($(stat -c %s "$spef") / 2)) "$spef" > "$dir/cut_spef/nemesia_ecap/final.slow.spef"
expect_report_failure cut_spef "reading .*final.slow.spef"

# a session result written by hand, for the table alone, within every target
session_result() {
    local mode=$1 corner=$2 name=$3 channel
    echo "scene $mode $name /case/final.odb /case/final.$corner.spef"
    echo "clock clk registers 7967 macros 12 register_min 3.992 register_max 4.900 macro_min 4.206" \
        "macro_max 4.501 register_mean 4.364 mean 4.362 spread 0.908 setup_skew 2.942 hold_skew -2.261"
    echo "clock hclk registers 595 macros 0 register_min 2.317 register_max 3.132 macro_min - macro_max -" \
        "register_mean 2.804 mean 2.804 spread 0.815 setup_skew 1.990 hold_skew -1.126"
    for channel in 0 1 2 3 4 5 6 7; do
        echo "sram clk dl$channel channel_slice[$channel].u_channel.u_delay_memory.u_macro/clk0 -0.1${channel}0"
    done
    echo "sram clk rb0 u_record_buffer.u_sram_low.u_macro/clk0 0.137"
    echo "sram clk rb0 u_record_buffer.u_sram_low.u_macro/clk1 0.120"
    echo "sram clk rb1 u_record_buffer.u_sram_high.u_macro/clk0 0.164"
    echo "sram clk rb1 u_record_buffer.u_sram_high.u_macro/clk1 0.151"
    echo "ports clk input count 194 min -0.281 max -0.214 earliest channel_slice[3].u_channel.sample_reg[2]" \
        "adc_data[44] latest u_trigger_rx.message_reg[7] trig_data[7]"
    echo "ports clk output count 66 min 0.012 max 0.143 earliest u_record_link.data_reg[3] rec_data[3]" \
        "latest u_record_link.busy_reg trig_busy"
    echo "ports hclk input count 0 min - max - earliest - - latest - -"
    echo "ports hclk output count 1 min 0.061 max 0.061 earliest u_ahb_slave.ready_reg hreadyout" \
        "latest u_ahb_slave.ready_reg hreadyout"
    echo "hold_buffers 1812 outside_list 0 masters sky130_fd_sc_hd__clkdlybuf4s25_2 1790 sky130_fd_sc_hd__buf_2 22"
    echo "hold_cells 1934 named_hold 1812 clock_network 34 masters sky130_fd_sc_hd__clkdlybuf4s25_2 1824" \
        "sky130_fd_sc_hd__buf_2 110"
}

results() {
    write_results "$1" clock_tree session_result
}

table() {
    env CLOCK_STEP=table CLOCK_PARTS="$dir/$1" CLOCK_REPORT="$dir/$1/clock_tree.txt" \
        tclsh scripts/clock_tree_report.tcl
}

expect_table_failure() {
    expect_failure "$1" input "$2" "$dir/$1/clock_tree.txt" table "$1"
}

# A missed target fails the table on that target alone, and the report is still written with it.
expect_target_failure() {
    expect_failure "$1" target "$2" "$dir/$1/clock_tree.txt" table "$1"
}

results consistent_table
if table consistent_table > "$dir/consistent_table.log" 2>&1 \
        && [ "$(grep -c ' PASS$' "$dir/consistent_table/clock_tree.txt")" = 6 ]; then
    echo "PASS case consistent_table: consistent results make a table with every target met"
else
    echo "FAIL case consistent_table: consistent results fail, see $dir/consistent_table.log"
    status=1
fi

results cut_line
sed -i -e '/^clock hclk/s/ setup_skew.*$//' "$dir/cut_line/clock_tree.shift.typical.txt"
expect_table_failure cut_line ".*clock_tree.shift.typical.txt: unread line"

results no_sinks
sed -i -e 's/registers 595 macros 0/registers 0 macros 0/' "$dir/no_sinks/clock_tree.func.fast.txt"
expect_table_failure no_sinks ".*hclk has no sinks"

results no_delay_line
sed -i -e '/^sram clk dl5 /d' "$dir/no_delay_line/clock_tree.shift.slow.txt"
expect_table_failure no_delay_line ".*clock_tree.shift.slow.txt has no dl5 line"

results wide_spread
sed -i -e '/^clock clk/s/spread 0.908/spread 1.200/' "$dir/wide_spread/clock_tree.func.slow.txt"
expect_target_failure wide_spread "clk spread, func, ss (tt, ff)"

results late_delay_line
sed -i -e '/^sram clk dl3 /s/-0.130$/0.200/' "$dir/late_delay_line/clock_tree.func.slow.txt"
expect_target_failure late_delay_line "delay-line SRAM clock pins, ss"

results early_input
sed -i -e '/^ports clk input/s/min -0.281/min -0.350/' "$dir/early_input/clock_tree.shift.slow.txt"
expect_target_failure early_input "clk direct-input registers, ss"

results early_output
sed -i -e '/^ports clk output/s/min 0.012/min -0.050/' "$dir/early_output/clock_tree.func.slow.txt"
expect_target_failure early_output "clk output registers, ss"

results port_outside_window
sed -i -e '/^ports clk output/s/max 0.143/max 0.600/' "$dir/port_outside_window/clock_tree.func.typical.txt"
expect_target_failure port_outside_window "port registers, every corner"

results many_hold_buffers
sed -i -e 's/^hold_cells 1934 /hold_cells 2500 /' "$dir"/many_hold_buffers/clock_tree.*.txt
expect_target_failure many_hold_buffers "hold buffers by the hold-cell list"
exit $status
