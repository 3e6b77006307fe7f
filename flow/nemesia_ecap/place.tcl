# Nemesia-ECAP placement: scan flops, global placement and chains, then repair and legalization
source [file dirname [info script]]/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}
source $flow_dir/scan.tcl
source $flow_dir/regions.tcl
set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "global"}]

switch $step {
    global {
        open_stage global_place pdn
        set_routing_layers -signal $signal_layers -clock $clock_layers
        replace_scan_flops
        stage_step "scan flops in"

        # With the regions, timing-driven placement stopped in the resizer's buffering of a grant
        # from the commit arbiter to a far packer (RSZ-2008), so the placer then runs on wire
        # length alone.
        # Port registers and SRAM read capture registers are held at their pins while the rest is
        # placed around them, and are legalized with the rest afterwards.
        set anchors {}
        if {$place_anchor_registers} {
            set anchors [anchor_edge_registers $anchor_inset]
        }
        if {$place_regions} {
            create_placement_regions
            global_placement -density $place_density
            remove_placement_regions
        } else {
            global_placement -timing_driven -density $place_density
        }
        release_anchors $anchors
        stage_step "global placement done"

        stitch_scan_chains
        save_stage
    }
    detail {
        open_stage place global_place
        set_routing_layers -signal $signal_layers -clock $clock_layers

        # ports and electrical repair
        # Case analysis holds the scan ports in both modes, so the resizer would leave them, and
        # the scan enable that reaches every flop, without buffers. They are released here; the
        # checking sessions read the SDC afresh.
        unset_case_analysis [get_ports $scan_ports]
        buffer_ports -buffer_cell $port_buffer
        estimate_parasitics -placement
        repair_design -max_wire_length $max_wire_length
        stage_step "repair done"

        # legalization
        # conb_1 next to some cells breaks npc.2, so ties keep a site of space on each side.
        set_placement_padding -masters $pad_masters -left 1 -right 1
        detailed_placement
        optimize_mirroring
        capture $report_dir/place.check_placement.txt {check_placement -verbose}
        global_connect
        save_stage
    }
    check {
        # One mode at both corners, on the database that the previous step saved
        set database $::env(PLACE_DB)
        open_stage $database $database $::env(PLACE_MODE)
        set_routing_layers -signal $signal_layers -clock $clock_layers
        estimate_parasitics -placement
        report_stage_timing
        if {$database eq "place" && $::env(PLACE_MODE) eq "func"} {
            save_layout_image $report_dir/place.png
            report_net_lengths $report_dir/place.net_lengths.txt
        }
        check_flow [expr {$database eq "place"}]
    }
}
