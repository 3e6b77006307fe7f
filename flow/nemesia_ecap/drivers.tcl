# Nemesia-ECAP slew and load repair on the antenna stage's routed database and its extraction, then
# antenna repair on what its own route leaves
source [file dirname [info script]]/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}

set from $::env(DRIVERS_FROM)
foreach corner $corners {
    set scene_spef($corner) $build_dir/$from.$corner.spef
}
open_stage drivers $from
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene func_slow]
read_mode_sdc func
set block [ord::get_db_block]

# The antenna stage lays diodes and wires after the last closing round has judged slew and load,
# and in run 20 its route took one net to 1.107 ns at ss. The SDC's own limit is judged here, not
# the rounds' 0.95 ns, so that only a pin that sign-off would fail is mended and few nets move.
capture $report_dir/drivers.before.txt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set violations [drv_violations $report_dir/drivers.before.txt]
puts "drivers: $violations slew, load or fanout violations"
if {$violations > 0} {
    set before [cell_states]
    remove_fill
    global_route -start_incremental
    puts "drivers: [upsize_violating_drivers $report_dir/drivers.before.txt] drivers upsized or buffered"
    legalize_changed $before
    set changed [changed_cells $before]
    set nets [destroy_instance_wires [instances_near $changed $eco_neighbour_distance]]
    puts "drivers: [llength $changed] cells new or changed, $nets nets around them lose their wires"
    global_route -end_incremental
    filler_placement [cell_list fill_cells]
    global_connect
    route_detail $report_dir/drivers.drc.rpt
    stage_step "drivers repaired and routed again"
}
# The route above lays the wires of the nets around the changed cells again and can take one over
# the antenna rule that the antenna stage left within it (run 23: a met3 wire at a ratio of 934.82
# against 400), so the stage ends with the antenna stage's passes on what its route left.
capture $report_dir/drivers.antennas.txt {check_antennas}
antenna_passes drivers.antennas $antenna_eco_passes
save_stage
