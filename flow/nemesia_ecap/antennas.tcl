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
set pins_with_diodes [dict create]
while {[antenna_violations $report_dir/antennas.txt] > 0} {
    if {[incr pass] > $antenna_eco_passes} {
        puts "antennas: misses left after $antenna_eco_passes passes"
        break
    }
    set before [cell_states]
    remove_fill
    global_route -start_incremental
    capture $report_dir/antennas.pins.$pass.txt {check_antennas -verbose} 0
    set pins [antenna_report_pins $report_dir/antennas.pins.$pass.txt]

    # A pin gets a buffer beside it in place of a diode where a diode does too little: on a macro's
    # input, whose view gives 0.06 um2 of gate, each diode raised the allowed side-area ratio by
    # about 174 in run 21, where a met4 wire into an SRAM address pin was 688 to 3,585 over it
    # through the closing round and four passes; and on a pin that a diode of an earlier pass here
    # did not mend. A buffer's input has 0.74 um2 of gate. Clock nets keep to diodes.
    set buffered [dict create]
    set diodes [dict create]
    dict for {pin net_name} $pins {
        lassign [pin_instance_net $pin $net_name] inst net
        if {[$net getSigType] ne "CLOCK"
                && ([[$inst getMaster] isBlock] || [dict exists $pins_with_diodes $pin])} {
            dict set buffered $pin $net_name
        } else {
            dict set diodes $pin $net_name
            dict set pins_with_diodes $pin 1
        }
    }
    if {[dict size $buffered] > 0} {
        # the detailed placer has to have placed once in the session before insert_buffer
        legalize_changed [cell_states]
        puts "antennas: pass $pass, [buffer_antenna_pins $buffered $antenna_buffer $macro_output_offset] buffers"
    }
    insert_pin_diodes $diodes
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
    set changed [changed_cells $before]
    set neighbour_nets [destroy_instance_wires [instances_near $changed $eco_neighbour_distance]]
    puts "antennas: pass $pass, [llength $changed] new cells, [dict size $violating_nets] violating nets\
        and $neighbour_nets nets around the new cells lose their wires"

    global_route -end_incremental
    filler_placement [cell_list fill_cells]
    global_connect
    route_detail $report_dir/antennas.drc.rpt
    stage_step "antennas repaired and routed again (pass $pass)"
    capture $report_dir/antennas.txt {check_antennas}
}
save_stage
