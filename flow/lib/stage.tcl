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

# A net that bears the name of an instance loses the internal nodes of its parasitics when they are
# read back: the SPEF names such a node net:index, and the reader takes it for a pin of that
# instance, finds none and drops it (STA-1652; 989 such nodes in run 15's ECO), so the net is timed
# without its wire. insert_buffer had named 1,809 nets of run 15's routed database after their
# buffers: 1,489 clock nets behind the tree's repeaters, leaf buffers and delay cells, and 320 SRAM
# read-data nets behind the macro output buffers. Every such net takes the suffix _net before a
# database is saved.
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new "${name}_net"
        set suffix 0
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            set new "${name}_net[incr suffix]"
        }
        if {![$net rename $new]} {
            error "rename_clashing_nets: $name could not be renamed $new"
        }
        incr renamed
    }
    if {$renamed > 0} {
        puts "stage $::stage: $renamed nets named after an instance renamed with _net"
    }
    return $renamed
}

proc save_stage {} {
    rename_clashing_nets
    write_db $::build_dir/$::stage.odb
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    puts [format "stage %s: saved %s.odb after %.0f s" $::stage $::stage $seconds]
}

proc stage_step {label} {
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    puts [format "stage %s: %s at %.0f s" $::stage $label $seconds]
}
