# Nemesia-ECAP functional mode

# clocks
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM has only a typical Liberty view, so its delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# mode
# test_mode is low in use: rst_n passes through its synchronizer, and scan_out is held at 0.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in use: scan flops take their D inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# board drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: ADC
set outside [at_mean_arrival clk]
set adc_inputs [get_ports {adc_data* adc_ovr*}]
set_input_delay {*}$outside -max 5.0 $adc_inputs
set_input_delay {*}$outside -min 0.0 $adc_inputs

# clk: trigger bus
set trigger_inputs [get_ports {trig_valid trig_sync trig_data*}]
set_input_delay {*}$outside -max 8.1 $trigger_inputs
set_input_delay {*}$outside -min 0.0 $trigger_inputs
set_output_delay {*}$outside -max 8.1 [get_ports trig_busy]
set_output_delay {*}$outside -min 0.0 [get_ports trig_busy]

# clk: record link
set_input_delay {*}$outside -max 5.6 [get_ports rec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rec_ready]
set link_outputs [get_ports {rec_data* rec_valid}]
set_output_delay {*}$outside -max 5.6 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# clk: reset
# rst_n is asynchronous, so its arrival has no clock. The delay of 0 only marks the port as
# constrained for check_setup; the bound below times it.
set_input_delay 0.0 [get_ports rst_n]
# With test_mode low, rst_n reaches only the two flops of the reset synchronizer. Its assertion
# is bounded to one clk period; the synchronizer retimes the release.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes the release at any alignment, so rst_n has no removal check to keep.
set_false_path -hold -from [get_ports rst_n]

# hclk: AHB-Lite
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set_input_delay {*}$outside -max 10.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# hclk: reset
# The master releases hresetn synchronously, at most 10 ns after an hclk edge, as AHB-Lite
# requires, so it takes the AHB budget above, and every hclk flop that it clears has its recovery
# and removal checked against that release. Its assertion is asynchronous; the release is what
# the flops must take at one edge.
# hresetn also clears the clk side's copy of the hclk running flag, whose two stages take the
# release at any clk alignment: that path keeps the 10 ns budget plus one clk period, with no
# removal check, as in shift. Those two stages are the only clk registers that hresetn reaches, so
# the exception names the clock, which the block's timing model also has.
set_max_delay 22.5 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

# test ports
# scan_in is held low in use. The chain heads take their scan input whatever scan_en is, so
# without this their scan pins would be endpoints of an untimed input.
set_case_analysis 0 [get_ports scan_in*]
# scan_out has no delay here, since test_mode low holds it at 0.

# clock crossings
# Only ecap_cfg_cdc crosses between clk and hclk: request and acknowledge toggles and the clk
# domain's state flags into the first stage of an ecap_sync, snapshot words into the copy that
# the synchronized toggle loads, and the clk domain reset into both stages of u_clk_up_sync.
set into_clk [get_cells {u_cfg_cdc.u_config_request_sync.stage1*
    u_cfg_cdc.u_status_acknowledge_sync.stage1* u_cfg_cdc.config_clk*}]
set into_hclk [get_cells {u_cfg_cdc.u_config_acknowledge_sync.stage1*
    u_cfg_cdc.u_status_request_sync.stage1* u_cfg_cdc.u_clk_up_sync.stage*
    u_cfg_cdc.u_clk_ready_sync.stage1* u_cfg_cdc.status_hclk*}]
# A snapshot is launched with its request toggle and holds until the acknowledge returns, and the
# copy loads two destination edges after the toggle reaches the synchronizer. One clk period
# bounds every crossing wire, so the word settles before its load and each toggle reaches its
# synchronizer within a cycle.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to $into_clk
# A hold check across the asynchronous clocks means nothing here: the synchronizer or the
# handshake covers every alignment.
set_false_path -hold -from [get_clocks hclk] -to $into_clk
# The same bound from clk to hclk, within an hclk period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to $into_hclk
# No hold check from clk to hclk either, for the same reason.
set_false_path -hold -from [get_clocks clk] -to $into_hclk

# electrical
# The SRAM view limits its address and mask pins to 0.04 ns, which no cell meets, and the flow
# reads a copy without that limit. Those pins are held to this design-wide value instead, below
# the 1.5 ns that the kit's cells allow at ss.
set_max_transition 1.0 [current_design]
