# Nemesia-ECAP scan shift mode

# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name hclk -period 50.0 [get_ports hclk]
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
# test_mode is high in shift: rst_n drives the clk domain reset directly, past its synchronizer,
# and the chain ends reach scan_out.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# board drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: ADC, trigger bus, record link and rst_n
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {adc_data* adc_ovr* trig_valid trig_sync trig_data* rec_ready rst_n}]
set_input_delay {*}$outside -max 10.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set clk_outputs [get_ports {trig_busy rec_data* rec_valid}]
set_output_delay {*}$outside -max 10.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# clk: test ports
# A chain stays in one clock domain, and which chains are on hclk is settled at scan insertion,
# so the test ports are timed against both clocks.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 10.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# hclk: AHB-Lite, hresetn included
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set_input_delay {*}$outside -max 10.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# hclk: test ports
set_input_delay {*}$outside -max 10.0 -add_delay $test_inputs
set_input_delay {*}$outside -min 0.0 -add_delay $test_inputs
set_output_delay {*}$outside -max 10.0 -add_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 -add_delay [get_ports scan_out*]

# clock crossings
# Only ecap_cfg_cdc crosses between clk and hclk: request and acknowledge toggles and the clk
# domain's state flags into the first stage of an ecap_sync, snapshot words into the copy that
# the synchronized toggle loads, and each domain's reset into both stages of the other's copy of
# its running flag. The functional paths stay timed in shift, since a scan flop's D check does not
# depend on scan_en.
set into_clk [get_cells {u_cfg_cdc.u_config_request_sync.stage1*
    u_cfg_cdc.u_status_acknowledge_sync.stage1* u_cfg_cdc.config_clk*
    u_cfg_cdc.u_hclk_up_sync.stage*}]
set into_hclk [get_cells {u_cfg_cdc.u_config_acknowledge_sync.stage1*
    u_cfg_cdc.u_status_request_sync.stage1* u_cfg_cdc.u_clk_up_sync.stage*
    u_cfg_cdc.u_clk_ready_sync.stage1* u_cfg_cdc.status_hclk*}]
# A snapshot is launched with its request toggle and holds until the acknowledge returns, and the
# copy loads two destination edges after the toggle reaches the synchronizer. The functional
# bound of one clk period holds here too, so both modes keep the crossing wires equally short.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to $into_clk
# No hold check on these paths: shifting does not use them, and in use the synchronizer or the
# handshake covers every alignment.
set_false_path -hold -from [get_clocks hclk] -to $into_clk
# The same bound from clk to hclk.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to $into_hclk
# No hold check from clk to hclk either, for the same reason.
set_false_path -hold -from [get_clocks clk] -to $into_hclk
# In shift each reset is an input clocked 10 ns after its clock's mean arrival at the registers,
# and its path into the other domain's copy of the running flag starts there, not at 0 as in func.
# That path keeps the 10 ns budget plus one clk period, ahead of the two bounds above.
set_max_delay 22.5 -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_cells u_cfg_cdc.u_clk_up_sync.stage*]
set_max_delay 22.5 -ignore_clock_latency -from [get_ports hresetn] \
    -to [get_cells u_cfg_cdc.u_hclk_up_sync.stage*]

# electrical
# The SRAM view limits its address and mask pins to 0.04 ns, which no cell meets, and the flow
# reads a copy without that limit. Those pins are held to this design-wide value instead, below
# the 1.5 ns that the kit's cells allow at ss.
set_max_transition 1.0 [current_design]
