# Nemesia-ECAP flow settings, by stage

# design
set design nemesia_ecap
set windows [expr {[info exists ::env(WINDOWS)] ? $::env(WINDOWS) : 2}]
set root_dir [file normalize [file dirname [info script]]/../..]
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? [file normalize $::env(RTL_DIR)] : "$root_dir/rtl"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? [file normalize $::env(BUILD_DIR)] : "$root_dir/build/$design"}]
set report_dir $build_dir/reports
set flow_dir $root_dir/flow/$design

# kit
set pdk_dir $::env(PDK_ROOT)/sky130A/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set site unithd
set cell_prefix sky130_fd_sc_hd__
set corners {slow fast}
set corner_lib(slow) $pdk_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(fast) $pdk_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_lib(typical) $pdk_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
# Checks after the tree add the typical corner, at which clock-pin slew is judged.
set report_corners {slow fast typical}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1

# generated cell lists (scripts/make_cell_lists.tcl)
proc cell_list {name} {
    set cells {}
    set file [open $::root_dir/flow/cells/$name.txt]
    foreach line [split [read $file] "\n"] {
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line ne ""} {
            lappend cells {*}$line
        }
    }
    close $file
    return $cells
}

# A clock cell is picked by its place in a list ordered by the drive in its name, which the list
# generator holds to the Liberty.
proc by_drive {cells} {
    set pairs [lmap cell $cells {list $cell [regsub {.*_} $cell ""]}]
    return [lmap pair [lsort -integer -index 1 $pairs] {lindex $pair 0}]
}

# SRAM views: run-time copies from the Makefile, typical Liberty only
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $root_dir/build/kit/$sram.lef
set sram_lib $root_dir/build/kit/$sram.lib

# constraints
foreach mode {func shift} {
    set sdc($mode) $root_dir/constraints/$design.$mode.sdc
}
set clocks {clk hclk}

# synthesis
# ABC maps for 10 ns at ss, leaving 2.5 ns of the period for wires, uncertainty and derates.
set abc_target_ps 10000
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set prefix_adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# floorplan
# The outline was fixed at RTL freeze, 1.5:1 at 46% utilization for that netlist with the core on
# the site and row grid at least 10 um inside the die. A later netlist keeps it as long as its
# utilization on this core stays within half a point of 46%, which make check-floorplan holds.
set die_outline {0 0 3268.30 2178.72}
set core_outline {10.12 10.88 3258.18 2167.84}
set utilization 0.46
set utilization_tolerance 0.005
set aspect_ratio 1.5
set north_strip 60.0
set south_gap 20.0
set west_strip 60.0
set east_strip 100.0
set macro_spacing 60.0
set buffer_gap 60.0
set macro_halo 10.0
set macro_top_pitch 6.9
set macro_top_offset 0.8
set macro_top_tolerance 0.05
set pin_layer_vertical met2
set pin_layer_horizontal met3

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set supply_layers {met4 met5}

# power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
# The twin block abuts the south edge mirrored (MX), so its lowest straps mirror this block's. The
# lowest VSS strap stands one pitch (27.2 um) above the die's south edge, so the two blocks'
# lowest VSS straps are two pitches apart and one chip grid of this pitch meets both. The core
# starts 10.88 um above the die edge.
set met5_offset 16.32
set sram_supply_pins {vccd1 vssd1}

# placement
set place_density 0.55
# Port registers beside their pins and SRAM read capture registers beside the SRAM's output pins,
# this far (um) inside the core edge or outside the halo, during global placement. A register
# left free went into the channel cluster, so its pin drove the long wire (118 fF on adc_data in
# run 12), and the SRAM read has only half a cycle.
set place_anchor_registers 1
set anchor_inset 2.0
set max_wire_length 1000
# Regions for global placement, by data flow: each channel in a band this deep beside its SRAM,
# widened by the halo at both sides; the ADC port registers in a strip at the west edge; commit and
# record logic in a column west of the record buffer and in the east strip up to the link pins. The
# global placer counts the soft blockages between the SRAMs (about 0.1 mm2) as fixed area in every
# region, so a region needs that much more than its cells. Off: in the run 08 trial they doubled
# the placed wire length (3.79 m of half perimeter against 1.74 m in run 06), and the repair after
# placement, with its 1 mm wire limit, had not finished after 27 minutes.
set place_regions 0
set region_depth 280.0
set region_side 10.0
set region_edge 100.0
set region_record_width 200.0
set region_link_top 1270.0
# A cell joins a group where three quarters of its labelled neighbours over nets of up to 32 loads
# agree.
set region_max_pins 33
set region_rounds 30
set region_agreement 0.75
set port_buffer sky130_fd_sc_hd__buf_4
set pad_masters {sky130_fd_sc_hd__conb_1}

# clock tree, built at the slow corner
# The root takes the strongest tree buffer, leaves and repeaters the next one down, and delay
# chains the weakest delay cell.
set cts_scene func_slow
set clock_tree_cells [by_drive [cell_list clock_buffers]]
set clock_delay_cells [by_drive [cell_list clock_delay_cells]]
set cts_root_buffer [lindex $clock_tree_cells end]
set cts_cluster_size 14
set cts_cluster_diameter 50
# Leaf buffers drive at most 14 sinks within 50 um, which a clkbuf_8 does at under half the input
# capacitance and internal power of the clkbuf_16 that the tree builder picks by default. The
# builder's dummy loads only pad branches that the balancing below sets by delay cells anyway.
set cts_sink_buffer [lindex $clock_tree_cells end-1]
set cts_dummy_loads 0
set cts_far_sink_distance 80
# Sign-off allows 150 ps of clock-pin slew at the typical corner. The slow corner reads about 1.5
# times the typical slew, and routed wires added about 7% after the tree in run 04.
set cts_sink_slew 0.18
set cts_leaf_buffer [lindex $clock_tree_cells end-1]
# Balancing through the clock gates (balance_clock_tree): each gate's registers, each SRAM clock
# pin and each group of port registers is moved to the mean late arrival of the other ungated
# registers at ss plus its offset, within the tolerance. Input registers that take a pin directly
# run early and output registers just late, so that each keeps some hold margin at its pin without
# buffers; the SRAMs run early for the hold of their write pins.
set cts_balance_tree 1
set clock_group_tolerance 0.08
set clock_balance_passes 10
set clock_delay_chain 4
set clock_tap_levels 16
set clock_group_hops 3
set clock_tap_rounds 1
# A group tapped further up gets clkbuf_8 repeaters on the way from the new driver, one beside the
# group, and beyond 60 um one beside the driver and one more per 500 um, so that the tapped net
# carries a short stub for each tap: with the group's repeater alone, every tap hung its whole wire
# on the tapped net, and one net with 19 taps drove a gate's clock pin at 1.226 ns at ss (trial
# T13). In trial T5 taps without repeaters left 1.1 ns of slew at a gate's clock pin, and
# repeaters on every clock wire over 300 um (trial T6) added levels to the trunk and moved the mean
# from 5.5 to 9.0 ns. Each repeater is taken as 0.45 ns at ss when the taps are chosen (0.43 to
# 0.47 as measured in trials T17 to T20), and a tap goes 0.1 ns further than the lateness asks,
# since the passes below pad a group that ends early but cannot mend one left late: with 0.3 ns
# taken and no margin, gates stayed up to 0.61 ns late (trial T17). One round is run: a second
# one tapped one more group (trial T20).
# The passes tap one level further only within 150 um, where no repeater is laid, and pad an early
# group with up to four delay cells a pass (one a pass left groups 0.75 ns early after ten passes
# in trial T17).
set clock_tap_distance 150
set clock_repeater_spacing 500.0
set clock_tap_stub 60.0
set clock_repeater_cell [lindex $clock_tree_cells end-1]
set clock_repeater_delay 0.45
set clock_tap_margin 0.1
# After global route (pad_clock_groups), delay cells are added in front of the groups that the
# routed wires left early and taken out in front of those left late: from the tree stage to global
# route the port register trig_busy went from +0.285 to +0.512 ns of the mean in trial T18 and to
# +0.567 ns in trial T19, where sign-off allows 0.5 ns, and on T19's tree the padding brought every
# group of gates, SRAMs and outputs within -0.22 to +0.17 ns (trial T19c). A late group with no
# delay cell in front stays late, so the tree stage aims every group clock_tree_bias ns early. Each
# delay cell is taken as clock_pad_delay ns (clkbuf_2, 0.178 ns as measured in trials T17 to T19).
set clock_tree_bias 0.1
set groute_pad_passes 2
# The ECO pads the groups once more on the routed database's extraction (see the ECO in route.tcl).
set eco_pad_clock 1
set clock_pad_delay 0.178
set clock_input_offset -0.25
set clock_output_offset 0.08
# After the ECO's padding, port groups outside these bands get their leaf buffer resized
# (trim_port_groups).
set eco_trim_ports 1
set clock_input_band {-0.30 -0.20}
set clock_output_band {0.0 0.20}
set clock_trim_cells $clock_delay_cells
set clock_sram_offset -0.15
# The first closing round trims the input and output groups again on the ECO route's extraction,
# towards their band's centre, as the clock-tree report reads the offsets (trim_port_groups_routed): the
# midpoint of early and late arrivals over every register of the clock, which under the SDC's
# 0.95 and 1.05 derates on clock cells and wires is the late arrival divided by 1.05.
set closing_trim_ports 1
set clock_trim_window 0.02
set clock_routed_trim_cells $clock_delay_cells
set clock_trim_gain 0.003
set clock_late_derate 1.05
# A clkdlybuf4s25_2 in front of a gate left 1.2 ns of slew at its clock pin at ss (trial T11), so
# delay is made of clkbuf_2 stages (0.18 to 0.26 ns each at ss).
set clock_gate_delay_cell [lindex $clock_delay_cells 0]
set clock_gate_short_cell [lindex $clock_delay_cells 0]
set sram_clock_pins {clk0 clk1}

# repair on the built tree
set setup_margin 0.1
# Hold is repaired 50 ps beyond the SDC's own 50 ps of uncertainty, to cover the change in clock
# and data wire delay from placement estimates to routed wires.
set hold_margin 0.05
# The tree and shift stages repair hold to the SDC's uncertainty alone. Buffers placed there on
# placement estimates were partly surplus: on run 17's placement the tree stage at 0.05 ns added
# 1,495 hold buffers and shift 193, at 0.0 ns 744 and 104 (trial on run 17's place.odb, same tree
# and setup slack +0.702 ns on clk), global route then read hold at +0.002 ns and still inserted
# only 3, and the ECO repairs to hold_margin on the routed extraction. Run 17 ended with 2,132
# hold buffers against a target of 2,000.
set tree_hold_margin 0.0

# global route
# Hold is repaired here to the tree's margin, and the ECO repairs what the routed wires leave on
# their extraction before it routes every net again. At 0.1 ns, when a miss here still cost an ECO
# of its own, global route added about 1,500 of run 16's 2,722 hold buffers, and its ECO then found
# 53 endpoints.
set groute_hold_margin 0.05
# Derating met1 and met2 by almost half keeps room for pin access in the dense channel cluster.
set route_layer_adjustment {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set congestion_iterations 100
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
# After detailed routing, the ECO and the closing rounds lay one diode beside each pin over the rule
# on the routed wires (insert_pin_diodes), with no margin.
# Jumpers add no cell, and the router's misses are not on jumpered nets (1 of 60 in a trial on
# run 12's tree database).
set antenna_jumper_margin 50
# At 50% the first detailed route left 40 nets over the rule against 60 at 20%, for 2,316 diodes
# at global route against 1,420, and the ECO mends those misses before it routes every net again
# (doc/plan.rst, Routing and repair).
set antenna_diode_margin 20
# release 1.1's limit per net; a net that needs more diodes is buffered
set antenna_max_diodes 10
# The smallest buffer whose input (0.74 um2 of gate) takes 1 mm of met4 with one diode at the
# diode margin.
set antenna_buffer sky130_fd_sc_hd__buf_8
# Pins this close (um) share a buffer: 100 um of met3 or met4 on a flop's D pin is within the rule
# wherever the buffer's output diffusion is on the same piece.
set antenna_group_reach 100.0
# A second round takes a net that goes over the limit only in the diode passes after the first.
set antenna_buffer_rounds 2
# Each SRAM output drives a buffer this far (um) outside the macro's halo.
set macro_output_buffer sky130_fd_sc_hd__buf_4
set macro_output_offset 3.0

# detailed route
set droute_end_iter 64
set eco_neighbour_distance 10.0
# The detailed router's worker boxes, in gcells, and the shifts of their tiling over its iterations
# (the router's fixed iteration table in this tool version), for box_edge_pin_nets
set worker_box_gcells 7
set worker_box_offsets {0 -2 -5 -6}
# At most this many further passes of diodes and incremental route in a round for the misses that
# the round's own route leaves. None: the antenna stage (antennas.tcl) takes them. In run 20 the
# first round's three passes routed again 3,993, 1,541 and 1,364 nets around 13, 6 and 5 violating
# nets in 3,150 s and left 2, while the antenna stage's narrower passes took 2 to 0 with one new miss.
set closing_antenna_passes 0
# At most this many passes of the antenna stage (antenna_passes) on what the last closing round
# leaves, and of the driver stage on what its own route leaves.
set antenna_eco_passes 4
# Closing rounds judge slew against 0.95 ns in place of the 1.0 ns limit, so that a net close to the
# limit gets its larger driver before the round's own route lays it again: in trial rounds on run
# 09's database each round found pins that the round before had taken from 0.99 to 1.01 ns.
set closing_slew_limit 0.95
# buffer beside a register's output whose net is over the slew limit
set closing_output_buffer sky130_fd_sc_hd__buf_4
# A signal net over the slew limit whose driver is already the largest buffer has its loads beyond
# closing_split_near um split into groups within closing_split_group um of their first load, each
# behind a closing_split_buffer at its centre (split_signal_loads).
set closing_split_near 60.0
set closing_split_group 120.0
set closing_split_buffer sky130_fd_sc_hd__buf_8
# A clock net is split only from this slew (ns) at one of its pins, since its repeaters move its
# branches' latency; loads within clock_split_near um of the driver stay on it, and far loads
# within clock_split_group um of each other share a repeater.
set closing_clock_slew 0.98
set clock_split_near 250.0
set clock_split_group 300.0

# extraction, with the kit's rules: max RC at the slow corner, min at the fast one
set rc_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set rc_rules(typical) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# scan
set scan_ports {scan_en test_mode scan_in*}
set scan_chain_count 8
set scan_strip_height 60.0
set scan_out_gate sky130_fd_sc_hd__and2_2
set sync_first_stage {*.stage1 *.stage1$*}

# release targets
# Offsets are in ns from the register mean of the sink's own clock, each pair the lowest and highest
# allowed at ss. The port-register window holds at every corner.
set target_clk_spread 1.0
set target_delay_line_offset {-0.30 0.0}
set target_input_register_offset {-0.30 -0.20}
set target_output_register_offset {0.0 0.20}
set target_port_register_window 0.5
set target_hold_buffers 2000
set target_diodes 3000
set target_diodes_per_net 10
