# Nemesia-ECAP routing, fill, final database and extraction
source [file dirname [info script]]/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]

switch $step {
    global {
        open_stage groute cts
        set_routing_layers -signal $signal_layers -clock $clock_layers
        read_tree_sdc -placement

        # The placer must not see these adjustments, or it inflates the cells by them.
        foreach {layer adjustment} $route_layer_adjustment {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set_placement_padding -masters $pad_masters -left 1 -right 1

        # Congestion is allowed to remain so that its map can be drawn and read.
        capture $report_dir/groute.route.txt {
            global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
                -critical_nets_percentage 0 -congestion_report_file $report_dir/groute.congestion.rpt
        }
        stage_step "global route done"
        save_congestion_image $report_dir/groute.congestion.png

        # The routed wires move each group of the tree from where the placement estimates put it;
        # delay cells are added or taken out here to bring the groups back to their targets, in a
        # second pass for the groups whose cells' delay differed from the one taken (an input group
        # ended 0.26 ns early after one pass in trial T19c).
        for {set pass 1} {$pass <= $groute_pad_passes} {incr pass} {
            global_route -start_incremental
            # insert_buffer legalizes each new cell through the detailed placer, which stops on a
            # division by zero (SIGFPE in pointOffMacro) until it has placed once in the session.
            detailed_placement
            estimate_parasitics -global_routing
            set clock_groups [pad_clock_groups clk]
            detailed_placement
            global_route -end_incremental
            estimate_parasitics -global_routing
            puts "clock clk: after padding pass $pass"
            report_clock_groups clk {*}$clock_groups
            stage_step "clock groups padded, pass $pass"
        }
        # design rules and hold on global-route parasitics
        # Nothing repairs slew and load between the tree and the ECO otherwise, and the ECO's repair
        # sees no wire on the nets that it creates. The hold margin left by the tree's repair is
        # mostly used up by the routed wires. Moved and new cells are routed incrementally.
        global_route -start_incremental
        buffer_macro_outputs $macro_output_buffer $macro_output_offset
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        repair_design -max_wire_length $max_wire_length
        stage_step "design rules repaired"
        repair_hold $groute_hold_margin
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -congestion_report_file $report_dir/groute.congestion_incremental.rpt
        stage_step "hold repaired on global route"

        # The routed database is kept before antenna repair too, since the repair takes long on a
        # net of thousands of pins.
        write_db $build_dir/global_route.odb

        # antennas
        # Jumpers come first, since they add no cell. A jumper lifts a piece of wire by one layer, so
        # it serves met1 to met3 only, and a met4 run takes buffers or diodes. One iteration, since
        # each one checks every net twice: on run 12's placement five took 480 s and the second
        # added 10 jumpers to the first one's 517.
        repair_antennas $diode_cell -jumper_only -iterations 1 -ratio_margin $antenna_jumper_margin
        stage_step "jumpers inserted"

        # A net that needs more than antenna_max_diodes diodes is buffered instead. The diode pass
        # gives each net's count, the nets over the limit trade their diodes for buffers, and the
        # wires left then get jumpers and diodes like any other. A second round takes a net that
        # goes over the limit only in the passes after the first (one net took 39 diodes there in a
        # trial on run 12's placement with a 50% diode margin).
        repair_antennas $diode_cell -diode_only -iterations $antenna_iterations -ratio_margin $antenna_diode_margin
        report_diodes $report_dir/groute.diodes_before_buffers.txt
        for {set round 1} {$round <= $antenna_buffer_rounds} {incr round} {
            estimate_parasitics -global_routing
            if {[buffer_antenna_nets $antenna_max_diodes $antenna_buffer $antenna_group_reach] == 0} break
            repair_antennas $diode_cell -jumper_only -iterations 1 -ratio_margin $antenna_jumper_margin
            repair_antennas $diode_cell -diode_only -iterations $antenna_iterations -ratio_margin $antenna_diode_margin
        }
        stage_step "antennas repaired"

        # The diodes load long nets past the slew and load limits: repair those before the router
        # lays the wires, since the ECO's repair after routing sees no wire on the nets it makes.
        estimate_parasitics -global_routing
        capture $report_dir/groute.drv_after_antennas.txt {report_check_types -max_slew -max_capacitance -violators}
        global_route -start_incremental
        repair_design -max_wire_length $max_wire_length
        detailed_placement
        global_route -end_incremental -congestion_report_file $report_dir/groute.congestion_drv.rpt
        estimate_parasitics -global_routing
        capture $report_dir/groute.drv.txt {report_check_types -max_slew -max_capacitance -violators}
        stage_step "design rules repaired after antennas"

        capture $report_dir/groute.antennas.txt {check_antennas}
        report_diodes $report_dir/groute.diodes.txt
        capture $report_dir/groute.check_placement.txt {check_placement -verbose}
        global_connect

        write_guides $build_dir/groute.guide
        save_stage
    }
    detail {
        open_stage route groute
        set_routing_layers -signal $signal_layers -clock $clock_layers

        # Decap and fill go in before the router, so that it sees their met1 rails.
        filler_placement [cell_list fill_cells]
        global_connect
        capture $report_dir/route.check_placement.txt {check_placement -verbose}
        stage_step "filled"

        route_detail $report_dir/route.drc.rpt
        stage_step "detailed route done"

        # Antennas left by the router are repaired after the ECO, whose rerouting can break the
        # rule again; each round costs most of a detailed route.
        capture $report_dir/route.antennas.txt {check_antennas}
        save_stage
    }
    eco {
        # Antenna, design-rule and hold repair on the routed database and its extracted
        # parasitics, then every signal net routed again from its guides.
        foreach corner $corners {
            set scene_spef($corner) $build_dir/route.$corner.spef
        }
        open_stage eco route
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_propagated_clock [all_clocks]
        set ::clock_tree_built 1
        sta::set_cmd_scene [sta::find_scene func_slow]
        read_mode_sdc func
        set block [ord::get_db_block]
        set before [cell_states]
        remove_fill
        global_route -start_incremental

        # The clock groups, padded after global route on its estimates, are padded again on the
        # routed wires' extraction: from global route to run 15's final database every clock stage
        # ran faster (the root net's by 0.13 ns, each tap repeater's by 0.06 to 0.09 ns), so that
        # registers at the end of long repeater chains ended up to 0.75 ns before the mean.
        if {$eco_pad_clock} {
            # insert_buffer needs the detailed placer to have placed once in the session
            detailed_placement
            pad_clock_groups clk
            stage_step "clock groups padded"
        }
        if {$eco_trim_ports} {
            puts "clock clk: [trim_port_groups clk] port leaf buffers resized"
            stage_step "port groups trimmed"
        }

        # Diodes for the pins that the router left over the antenna rule, judged on its wires. The
        # nets keep their guides, so the second route lays most of them out as the first did.
        capture $report_dir/eco.antennas_before.txt {check_antennas -verbose} 0
        insert_pin_diodes [antenna_report_pins $report_dir/eco.antennas_before.txt]
        stage_step "antennas repaired"

        # Slew and load limits, then hold
        repair_design -max_wire_length $max_wire_length
        stage_step "design rules repaired"
        repair_hold
        legalize_changed $before
        set changed [llength [changed_cells $before]]

        # The global route takes only the changed nets, while every wire is still in place. Ended
        # after the wires were destroyed, it laid every signal net again in incremental mode and
        # stopped after 80 minutes on congestion (GRT-0232, run 13).
        global_route -end_incremental -allow_congestion

        # Every signal wire goes. With the other wires kept, the router stopped on pins of
        # unchanged cells that had no access point left (DRT-1231): three times on run 04's
        # database, once in a trial antenna round on run 05's, and on two flop reset pins in turn
        # on run 06's, while the first route from the guides has never stopped so.
        set nets 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr nets
            }
        }
        puts "eco: $changed cells new or changed, the wires of all $nets signal nets destroyed"
        filler_placement [cell_list fill_cells]
        global_connect
        route_detail $report_dir/eco.drc.rpt
        stage_step "routed again"
        capture $report_dir/eco.antennas.txt {check_antennas}
        save_stage
    }
    closing {
        # A round of antenna and design-rule repair on the routed wires and their extraction,
        # after the last change to them, then an incremental route of what changed.
        set from $::env(CLOSING_FROM)
        foreach corner $corners {
            set scene_spef($corner) $build_dir/$from.$corner.spef
        }
        open_stage $::env(CLOSING_TO) $from
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_propagated_clock [all_clocks]
        set ::clock_tree_built 1
        sta::set_cmd_scene [sta::find_scene func_slow]
        read_mode_sdc func
        set block [ord::get_db_block]

        capture $report_dir/$stage.antennas_before.txt {check_antennas}
        set_max_transition $closing_slew_limit [current_design]
        capture $report_dir/$stage.drv_before.txt {
            report_check_types -max_slew -max_capacitance -max_fanout -violators
        }
        set antenna_nets [antenna_violations $report_dir/$stage.antennas_before.txt]
        set drv_pins [drv_violations $report_dir/$stage.drv_before.txt]
        puts "closing: $antenna_nets nets over the antenna rule, $drv_pins slew, load or fanout violations"
        # The first round, on the ECO's extracted route, also trims the port clock groups.
        set trim [expr {$closing_trim_ports && $from eq "eco"}]
        if {$antenna_nets > 0 || $drv_pins > 0 || $trim} {
            repair_routed_design $report_dir/$stage.drv_before.txt $trim
        }
        save_stage
    }
    final {
        # The final database, its DEF for the stream and its netlist without physical cells
        open_stage final $::env(FINAL_FROM)
        global_connect
        capture $report_dir/final.antennas.txt {check_antennas}
        report_diodes $report_dir/final.diodes.txt
        capture $report_dir/final.check_placement.txt {check_placement -verbose}
        write_def $build_dir/final.def
        set physical {}
        foreach master [concat [cell_list fill_cells] $tap_cell $diode_cell] {
            lappend physical $master
        }
        write_verilog -remove_cells $physical $build_dir/final.v
        save_stage
    }
    extract {
        # Parasitics of the routed wires at each RC corner, by the kit's rules
        set database $::env(EXTRACT_DB)
        open_stage extract $database
        foreach corner $report_corners {
            define_process_corner -ext_model_index 0 $rc_rules($corner)
            extract_parasitics -ext_model_file $rc_rules($corner)
            write_spef $build_dir/$database.$corner.spef
            stage_step "extracted at $corner"
        }
    }
    check {
        # One mode, at every corner. Parasitics come from the extracted SPEF of the final
        # database, or for the globally routed one are estimated after routing it again, since
        # they cannot be estimated from saved guides.
        set database [expr {[info exists ::env(ROUTE_DB)] ? $::env(ROUTE_DB) : "groute"}]
        set corners $report_corners
        if {$database eq "final"} {
            foreach corner $corners {
                set scene_spef($corner) $build_dir/final.$corner.spef
            }
        }
        open_stage $database $database $::env(ROUTE_MODE)
        set_routing_layers -signal $signal_layers -clock $clock_layers
        if {$database eq "final"} {
            set_propagated_clock [all_clocks]
            set ::clock_tree_built 1
            foreach mode $::modes {
                sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $::corners 0]]
                read_mode_sdc $mode
            }
        } else {
            foreach {layer adjustment} $route_layer_adjustment {
                set_global_routing_layer_adjustment $layer $adjustment
            }
            global_route -congestion_iterations $congestion_iterations -allow_congestion -critical_nets_percentage 0
            read_tree_sdc -global_routing
        }
        report_stage_timing
        report_clock_tree
        if {$database eq "final" && $::env(ROUTE_MODE) eq "func"} {
            save_layout_image $report_dir/final.png
        }
        check_flow 1
    }
}
