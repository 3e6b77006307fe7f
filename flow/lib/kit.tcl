# Kit views and cell areas

proc read_kit_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
}

proc read_kit_libs {} {
    foreach corner $::corners {
        read_liberty $::corner_lib($corner)
    }
    read_liberty $::sram_lib
}

# Each mode meets every corner. Optimizing sessions load func alone, since every scene multiplies
# the resizer's work; checking and reporting sessions load both modes.
proc read_kit_scenes {modes} {
    set ::modes $modes
    set ::sdc_unmatched {}
    # A scene names its parasitics by the file they were read from.
    foreach corner $::corners {
        if {[info exists ::scene_spef($corner)]} {
            read_spef -name $::scene_spef($corner) $::scene_spef($corner)
        }
    }
    foreach mode $modes {
        read_mode_sdc $mode
    }
    foreach mode $modes {
        foreach corner $::corners {
            set spef {}
            if {[info exists ::scene_spef($corner)]} {
                set spef [list -spef $::scene_spef($corner)]
            }
            define_scene ${mode}_$corner -mode $mode -liberty [list $::corner_lib($corner) $::sram_lib] {*}$spef
        }
    }
}

proc is_flop_master {name} {
    return [regexp "^$::cell_prefix\(e?df\[a-z\]+_\[0-9\]+\)$" $name]
}

proc scan_twin {name} {
    regexp "^$::cell_prefix\(.*\)$" $name -> base
    return ${::cell_prefix}s$base
}

# Area of a netlist given as {master count ...}, in um2, with every flop taken at its scan twin's
# area; standard cells and macros apart.
proc netlist_area {master_counts} {
    set db [ord::get_db]
    set cells 0.0
    set macros 0.0
    dict for {name count} $master_counts {
        if {[is_flop_master $name]} {
            set name [scan_twin $name]
        }
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "no LEF view of $name"
        }
        set area [expr {$count * [$master getWidth] * [$master getHeight] / 1.0e6}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP" && ![$master isFiller]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

proc block_master_counts {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    return $counts
}

proc netlist_master_counts {path} {
    set counts {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(sky130_\w+)\s+\S+\s*\($} $line -> name]} {
            dict incr counts $name
        }
    }
    close $file
    return $counts
}

proc sram_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram} {
            lappend found $inst
        }
    }
    return $found
}

# Delay lines by channel number, record buffer halves as rb0 and rb1; tolerant of u_channel3 and
# channel_slice[3] style names and of low/high or 0/1 suffixes.
proc sram_roles {} {
    set roles {}
    set buffers {}
    foreach inst [sram_insts] {
        set name [$inst getName]
        if {[regexp {channel[^./]*?(\d+)} $name -> channel]} {
            dict set roles dl$channel $inst
        } elseif {[string match *record* $name]} {
            lappend buffers $inst
        } else {
            error "SRAM $name is neither a delay line nor a record buffer half"
        }
    }
    set buffers [lsort -command compare_buffer_halves $buffers]
    if {[llength $buffers] != 2 || [dict size $roles] != 8} {
        error "found [dict size $roles] delay-line and [llength $buffers] record-buffer SRAMs, expected 8 and 2"
    }
    dict set roles rb0 [lindex $buffers 0]
    dict set roles rb1 [lindex $buffers 1]
    return $roles
}

proc compare_buffer_halves {a b} {
    set rank {}
    foreach inst [list $a $b] {
        set name [$inst getName]
        lappend rank [expr {[regexp {lo|_0|0[./]|\[0\]} $name] ? 0 : [regexp {hi|_1|1[./]|\[1\]} $name] ? 1 : 2}]
    }
    if {[lindex $rank 0] != [lindex $rank 1]} {
        return [expr {[lindex $rank 0] - [lindex $rank 1]}]
    }
    return [string compare [$a getName] [$b getName]]
}

# Buffers, inverters and clock gates pass a signal on; the traces below walk through them.
proc passing_input {inst} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
        return $clock
    }
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {[llength $inputs] == 1 && $outputs == 1 && $clock eq "NULL"} {
        return [lindex $inputs 0]
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The port that drives an input pin; a gated clock belongs to its master.
proc driving_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set next [passing_input $driver]
        if {$next eq ""} break
        set net [$next getNet]
    }
    return ""
}

proc behind_clock_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            return 1
        }
        set next [passing_input $driver]
        if {$next eq ""} {
            return 0
        }
        set net [$next getNet]
    }
    return 0
}

proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK_N]
    }
    set port [driving_port $iterm]
    if {$port eq ""} {
        error "no clock port found for [$inst getName]"
    }
    return $port
}

# Input pins that a net reaches directly or through buffers and inverters.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set next [passing_input $inst]
        if {$next ne "" && [$inst findITerm GCLK] eq "NULL" && [output_iterm $inst] ne ""
            && [[output_iterm $inst] getNet] ne "NULL"} {
            lappend loads {*}[net_loads [[output_iterm $inst] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_sync_first_stage {inst} {
    foreach pattern $::sync_first_stage {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
