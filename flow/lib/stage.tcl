# Stage start and save

proc open_stage {stage previous {modes func}} {
    set ::stage $stage
    set ::stage_start [clock milliseconds]
    file mkdir $::report_dir
    if {$previous eq ""} {
        read_kit_lefs
    }
    read_kit_libs
    if {$previous eq ""} {
        read_verilog $::build_dir/synth.v
        link_design $::design
    } else {
        read_db $::build_dir/$previous.odb
    }
    read_kit_scenes $modes
    set_dont_use [cell_list dont_use]
    # wire estimates from the RC table fitted to the routed extraction
    source $::flow_dir/rc_table.tcl
    puts "stage $stage: started from [expr {$previous eq "" ? "synth.v" : "$previous.odb"}]"
}

proc save_stage {} {
    write_db $::build_dir/$::stage.odb
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    puts [format "stage %s: saved %s.odb after %.0f s" $::stage $::stage $seconds]
}

proc stage_step {label} {
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    puts [format "stage %s: %s at %.0f s" $::stage $label $seconds]
}
