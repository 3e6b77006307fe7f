# Nemesia-ECAP antenna repair on the last closing round's routed database
source [file dirname [info script]]/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}

open_stage antennas $::env(ANTENNAS_FROM)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
capture $report_dir/antennas.before.txt {check_antennas}
file copy -force $report_dir/antennas.before.txt $report_dir/antennas.txt

# A closing round's antenna pass routes again every net of the cells on a violating net and of their
# neighbours (about 1,400 nets for six diodes on run 20's closing1 database), and those new wires
# broke the rule on two to five other nets in each pass. Here only the violating nets and the nets
# of the cells around each new diode lose their wires.
set antenna_eco_passes 4
set pass 0
while {[antenna_violations $report_dir/antennas.txt] > 0} {
    if {[incr pass] > $antenna_eco_passes} {
        puts "antennas: misses left after $antenna_eco_passes passes"
        break
    }
    set before [cell_states]
    remove_fill
    global_route -start_incremental
    capture $report_dir/antennas.pins.$pass.txt {check_antennas -verbose} 0
    insert_pin_diodes $report_dir/antennas.pins.$pass.txt
    legalize_changed $before

    set violating_nets [dict create]
    set file [open $report_dir/antennas.pins.$pass.txt]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Net: (\S+)$} $line -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "antennas: net $name of the antenna report not found"
            }
            dict set violating_nets [$net getName] $net
        }
    }
    close $file
    dict for {name net} $violating_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set diodes [changed_cells $before]
    set neighbour_nets [destroy_instance_wires [instances_near $diodes $eco_neighbour_distance]]
    puts "antennas: pass $pass, [llength $diodes] diodes, [dict size $violating_nets] violating nets\
        and $neighbour_nets nets around the diodes lose their wires"

    global_route -end_incremental
    filler_placement [cell_list fill_cells]
    global_connect
    route_detail $report_dir/antennas.drc.rpt
    stage_step "antennas repaired and routed again (pass $pass)"
    capture $report_dir/antennas.txt {check_antennas}
}
save_stage
