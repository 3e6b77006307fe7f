# Nemesia-ECAP global route with antenna repair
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

        # The routed database is kept before antenna repair too, since the repair takes long on a
        # net of thousands of pins.
        write_db $build_dir/global_route.odb

        # antennas
        repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
        capture $report_dir/groute.antennas.txt {check_antennas -report_violating_nets}
        capture $report_dir/groute.check_placement.txt {check_placement -verbose}
        global_connect
        stage_step "antennas repaired"

        write_guides $build_dir/groute.guide
        save_stage
    }
    check {
        # One mode at both corners. Parasitics cannot be estimated from saved guides, so the
        # database is routed again here with the same settings.
        set database [expr {[info exists ::env(ROUTE_DB)] ? $::env(ROUTE_DB) : "groute"}]
        open_stage $database $database $::env(ROUTE_MODE)
        set_routing_layers -signal $signal_layers -clock $clock_layers
        foreach {layer adjustment} $route_layer_adjustment {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations $congestion_iterations -allow_congestion -critical_nets_percentage 0
        read_tree_sdc -global_routing
        report_stage_timing
        report_clock_tree
        check_flow 1
    }
}
