# Clock tree completion after the tree builder

# A root buffer beside each clock pin, so that the port's own driver sees a short net. Without it
# the port net runs to the tree's root at the middle of the core and its slew exceeds the SDC limit.
proc buffer_clock_ports {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    foreach clock $::clocks {
        set box [[$block findBTerm $clock] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set x [expr {max([$core xMin] / $dbu + 5.0, min([$core xMax] / $dbu - 5.0, $x))}]
        set y [expr {max([$core yMin] / $dbu + 5.0, min([$core yMax] / $dbu - 5.0, $y))}]
        insert_buffer -buffer_cell $::cts_root_buffer -net $clock -location [list $x $y] \
            -buffer_name ${clock}_pin_buffer -net_name ${clock}_pin
        puts [format "clock %s: root buffer at %.1f %.1f" $clock $x $y]
    }
}

set clock_leaf_count 0

proc is_clock_tree_master {name} {
    return [expr {$name in [cell_list clock_buffers] || [string match *dlclkp* $name]}]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Slowest transition at a pin in one scene, in ns
proc pin_slew {pin scene} {
    sta::redirect_string_begin
    report_slews -scenes $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "unread slew report: $text"
    }
    return [expr {max($rise, $fall)}]
}

# A clock buffer driving pins, of which iterm is one, placed at x y in database units; returns the
# new instance.
proc insert_leaf_buffer {buffer pins iterm x y} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    incr ::clock_leaf_count
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name clock_leaf_$::clock_leaf_count -net_name clock_leaf_$::clock_leaf_count
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    error "no driver on the new leaf net of [get_full_name [lindex $pins 0]]"
}

# Sinks that the tree builder left far from their driver or on a slow branch net get a leaf buffer,
# in groups of up to max_group within group_size um, and every SRAM clock pin gets one of its own
# beside the pin. An SRAM pin far from its leaf gets a second buffer beside the leaf's driver, so
# that the long wire, which may run round the macro, hangs on neither the register leaf nor the
# pin. Clock gates count as sinks here, since their clock pins are judged for slew too. Slews are
# read at the tree's scene.
proc buffer_far_sinks {max_distance max_slew group_size max_group buffer} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set scene [sta::find_scene $::cts_scene]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tree_nets {}
    foreach inst [$block getInsts] {
        if {![is_clock_tree_master [[$inst getMaster] getName]]} continue
        set output [output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend tree_nets [list [$output getNet] $output]
        }
    }
    set added 0
    set sram_pins 0
    foreach entry $tree_nets {
        lassign $entry net output
        lassign [iterm_centre $output] driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[is_clock_tree_master [$master getName]] && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
                continue
            }
            lassign [iterm_centre $iterm] x y
            set is_sram [expr {[$master getType] eq "BLOCK"}]
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$is_sram || abs($x - $driver_x) + abs($y - $driver_y) > $max_distance * $dbu
                || [pin_slew $pin $scene] > $max_slew} {
                lappend far [list $iterm $x $y $is_sram]
            }
        }
        while {[llength $far] > 0} {
            lassign [lindex $far 0] first first_x first_y first_sram
            set group [list [lindex $far 0]]
            set rest {}
            foreach sink [lrange $far 1 end] {
                lassign $sink iterm x y is_sram
                if {!$first_sram && !$is_sram && [llength $group] < $max_group
                    && abs($x - $first_x) <= $group_size * $dbu && abs($y - $first_y) <= $group_size * $dbu} {
                    lappend group $sink
                } else {
                    lappend rest $sink
                }
            }
            set far $rest
            set sum_x 0
            set sum_y 0
            set pins {}
            foreach sink $group {
                lassign $sink iterm x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            set count [llength $group]
            set x [expr {$sum_x / $count}]
            set y [expr {$sum_y / $count}]
            incr added
            incr sram_pins $first_sram
            set leaf [insert_leaf_buffer $buffer $pins $first $x $y]
            if {$first_sram && abs($x - $driver_x) + abs($y - $driver_y) > $max_distance * $dbu} {
                set input [$leaf findITerm A]
                insert_leaf_buffer $buffer [list [sta::find_pin "[$leaf getName]/A"]] $input $driver_x $driver_y
            }
        }
    }
    puts "leaf buffers added: $added, of which $sram_pins for SRAM clock pins"
}

# Clock-gated branches against the rest. The tree builder drives the clock gates from a shallow
# tree of their own, so a gated branch's registers can be reached well before or after the
# ungated ones (run 11: branch means from 3.579 to 5.364 ns against an ungated mean of 4.521 ns at
# ss). Each gate whose branch is early on average gets delay cells in front of its CLK pin, one a
# pass, until its branch's mean is within clock_gate_tolerance of the ungated registers' mean.
# A late branch is left as it is. Arrivals are the midpoint of the early and late rising arrival
# in the current scene, with the parasitics as estimated.

proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            return ""
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# The first clock gate above a clock pin, or "" for an ungated one
proc clock_gate_above {iterm} {
    set current $iterm
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$current getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return $inst
        }
        set current [$inst findITerm A]
        if {$current eq "NULL"} {
            return ""
        }
    }
    error "clock_gate_above: no clock source within 64 levels of [[$iterm getInst] getName]"
}

# Mean arrival of the ungated sinks and of each gate's sinks; returns {ungated_mean gate_means}
proc clock_branch_means {sinks} {
    sta::worst_slack_cmd max
    set ungated {}
    set branches [dict create]
    foreach {pin gate} $sinks {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} continue
        if {$gate eq ""} {
            lappend ungated $arrival
        } else {
            dict lappend branches $gate $arrival
        }
    }
    if {[llength $ungated] == 0} {
        error "clock_branch_means: no ungated sink with an arrival"
    }
    set means [dict create]
    dict for {gate arrivals} $branches {
        dict set means $gate [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    }
    return [list [expr {[tcl::mathop::+ {*}$ungated] / double([llength $ungated])}] $means]
}

proc balance_clock_gates {clock} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst findITerm GCLK] ne "NULL"} continue
        set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
        if {$iterm eq "NULL"} continue
        set gate [clock_gate_above $iterm]
        lappend sinks $pin [expr {$gate eq "" ? "" : [$gate getName]}]
    }
    lassign [clock_branch_means $sinks] target means
    set early 0
    dict for {gate mean} $means {
        if {$target - $mean > $::clock_gate_tolerance} {
            incr early
        }
    }
    puts [format "clock %s: %d gated branches, %d early, ungated mean %.3f ns" $clock [dict size $means] \
        $early $target]
    set inserted 0
    for {set pass 1} {$pass <= $::clock_gate_passes} {incr pass} {
        set acted 0
        dict for {gate mean} $means {
            set delay [expr {$target - $mean}]
            if {$delay <= $::clock_gate_tolerance} continue
            set cell [expr {$delay >= $::clock_gate_long_delay ? $::clock_gate_delay_cell : $::clock_gate_short_cell}]
            set inst [$block findInst $gate]
            lassign [$inst getLocation] x y
            incr inserted
            insert_buffer -buffer_cell $cell -load_pins [get_pins [get_full_name [sta::find_instance $gate]]/CLK] \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name clock_gate_delay_$inserted -net_name clock_gate_delay_$inserted
            incr acted
        }
        if {$acted == 0} break
        estimate_parasitics -placement
        lassign [clock_branch_means $sinks] target means
        puts "clock $clock: pass $pass, $acted delay cells in front of clock gates"
    }
    set late 0
    set worst 0.0
    dict for {gate mean} $means {
        set offset [expr {$mean - $target}]
        if {$offset > $::clock_gate_tolerance} {
            incr late
        }
        set worst [expr {max($worst, abs($offset))}]
    }
    puts [format "clock %s: %d delay cells in all; %d branches still late, worst branch mean %.3f ns from the ungated mean" \
        $clock $inserted $late $worst]
    return $inserted
}
