# Nemesia-ECAP clock tree and timing repair on the built tree
source [file dirname [info script]]/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}

set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]

# A session holds one mode once the tree is built: the port delays of two modes cannot both count
# from a reference pin in one session. The tree and the functional repair come first, then hold
# repair of the shift paths in a session of their own.
switch $step {
    tree {
        open_stage clock_tree place func
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_placement_padding -masters $pad_masters -left 1 -right 1
        estimate_parasitics -placement

        # SRAM clock pins
        # The tree builder puts macro clock pins on a tree of their own that arrives long before the
        # registers' tree. The SRAM pins are taken off the clock here and each one is hung on the
        # register leaf nearest to it once the tree stands. A pin behind its own clock gate stays
        # there: the gate's clock pin is a sink of the registers' tree like any other gate's.
        set block [ord::get_db_block]
        set sram_clocks {}
        foreach inst [sram_insts] {
            foreach pin $sram_clock_pins {
                set iterm [$inst findITerm $pin]
                set net [$iterm getNet]
                if {$net ne "NULL" && [driving_port $iterm] in $clocks && [clock_gate_above $iterm] eq ""} {
                    lappend sram_clocks [list $iterm [driving_port $iterm]]
                    $iterm disconnect
                }
            }
        }
        puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

        # tree
        # The tree gets no non-default rule, which stops repair on it (ODB-0445) and global routing
        # of its nets (GRT-0183) in this tool version.
        sta::set_cmd_scene [sta::find_scene $cts_scene]
        clock_tree_synthesis -buf_list [cell_list clock_buffers] -root_buf $cts_root_buffer \
            -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
            -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr none \
            -sink_clustering_buffer $cts_sink_buffer {*}[expr {$cts_dummy_loads ? {} : {-dont_use_dummy_load}}] \
            -repair_clock_nets

        # Each SRAM clock pin goes to the nearest leaf buffer of its clock that drives registers
        # and is not behind a clock gate.
        set leaves {}
        set clock_buffers [cell_list clock_buffers]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $clock_buffers || [behind_clock_gate [passing_input $inst]]} continue
            set net [[output_iterm $inst] getNet]
            if {$net eq "NULL"} continue
            set drives_registers 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"
                    && [[$load getInst] findITerm GCLK] eq "NULL"} {
                    set drives_registers 1
                    break
                }
            }
            if {$drives_registers} {
                lassign [$inst getLocation] x y
                lappend leaves [list $net $x $y [driving_port [passing_input $inst]]]
            }
        }
        set file [open $report_dir/cts.sram_clocks.txt w]
        foreach entry $sram_clocks {
            lassign $entry iterm clock
            set box [$iterm getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            set nearest ""
            set distance 0
            foreach leaf $leaves {
                lassign $leaf net x y leaf_clock
                if {$leaf_clock ne $clock} continue
                set d [expr {abs($x - $px) + abs($y - $py)}]
                if {$nearest eq "" || $d < $distance} {
                    set nearest $net
                    set distance $d
                }
            }
            $iterm connect $nearest
            puts $file [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] [$nearest getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
        }
        close $file
        puts [exec cat $report_dir/cts.sram_clocks.txt]

        # root buffers at the clock pins, leaf buffers for far sinks and SRAM clock pins
        buffer_clock_ports
        buffer_far_sinks $cts_far_sink_distance $cts_sink_slew $cts_cluster_diameter $cts_cluster_size \
            $cts_leaf_buffer
        detailed_placement
        stage_step "tree built"

        # Port budgets count from the built tree, so the SDC is read again now.
        read_tree_sdc -placement
        stage_step "constraints read on the tree"

        # The gated branches, SRAM clock pins and port registers are set to their arrivals; the
        # mean moves, so the port budgets are read again.
        if {$cts_balance_tree} {
            balance_clock_tree clk
            detailed_placement
            read_tree_sdc -placement
            stage_step "tree balanced, constraints read again"
        }

        # setup, then hold at both corners
        repair_timing -setup -setup_margin $setup_margin
        stage_step "setup repaired"

        repair_hold $tree_hold_margin
        detailed_placement
        optimize_mirroring
        save_stage
    }
    shift {
        # Scan shift paths, which func holds still by case analysis
        open_stage cts clock_tree shift
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_placement_padding -masters $pad_masters -left 1 -right 1
        read_tree_sdc -placement
        repair_hold $tree_hold_margin
        detailed_placement
        optimize_mirroring
        capture $report_dir/cts.check_placement.txt {check_placement -verbose}
        global_connect
        save_stage
    }
    check {
        # One mode at both corners, clocks propagated from the tree
        set corners $report_corners
        open_stage cts cts $::env(CTS_MODE)
        set_routing_layers -signal $signal_layers -clock $clock_layers
        read_tree_sdc -placement
        report_stage_timing
        report_clock_tree
        if {$::env(CTS_MODE) eq "func"} {
            save_layout_image $report_dir/cts.png
        }
        check_flow 1
    }
}
