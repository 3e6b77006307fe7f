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
            # An SRAM pin gets a buffer of its own once; a second call leaves one on its own net.
            set is_sram [expr {[$master getType] eq "BLOCK" && [llength [$net getITerms]] > 2}]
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

# Balancing through the clock gates
#
# The tree builder hangs the clock gates on a tree of their own and balances it only coarsely
# against the registers' tree (run 12: gated branches from 0.7 ns before to 0.7 ns after the
# ungated registers at ss). Each group of sinks below one driver is moved here to a target arrival:
# a clock gate's registers to the mean of the ungated registers, each SRAM clock pin and each group
# of port registers to that mean plus an offset of its own. A late group's driver is tapped one
# level further up the tree, an early one gets a delay cell in front, one action a group and pass,
# until every group is within tolerance. Arrivals are the late rising arrival in the session's
# scenes, which is the slow corner's.

proc late_clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean_late_arrival {iterms} {
    set times {}
    foreach iterm $iterms {
        set arrival [late_clock_arrival [sta_pin $iterm]]
        if {$arrival ne ""} {
            lappend times $arrival
        }
    }
    if {[llength $times] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# Clock pins of the registers and SRAMs below a net, through buffers and clock gates
proc sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [output_iterm $inst]
            if {[passing_input $inst] eq $iterm && $output ne "" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Manhattan distance in um from the driver of a net to an input pin
proc driver_distance {net iterm} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 1e9
    }
    lassign [iterm_centre $driver] x0 y0
    lassign [iterm_centre $iterm] x1 y1
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Repeaters for a tap this far (um) from its group: one beside the group in any case, since a net
# high in the tree has a slow edge everywhere (1.0 ns at ss at a gate tapped 100 um from the
# driver in trial T9). A tap further than clock_tap_stub um also gets one beside the driver of the
# net that it taps, and one more for each further stretch of wire: with only the group's repeater,
# each tap hung its whole wire on the tapped net, and a net with 19 taps drove its gate's clock pin
# at 1.226 ns at ss (trial T13).
proc tap_repeaters {distance} {
    if {$distance <= $::clock_tap_stub} {
        return 1
    }
    return [expr {1 + max(1, int(ceil($distance / $::clock_repeater_spacing)))}]
}

# Clock repeaters on the way from a net's driver to an input pin, evenly spaced, the first beside
# the pin and, for two or more, the last beside the driver
proc lay_repeaters {net iterm count} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [iterm_centre [net_driver $net]] x0 y0
    lassign [iterm_centre $iterm] x1 y1
    set pin [sta_pin $iterm]
    set laid {}
    set steps [expr {max(1, $count - 1)}]
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$x1 + ($x0 - $x1) * $index / double($steps)}]
        set y [expr {$y1 + ($y0 - $y1) * $index / double($steps)}]
        incr ::clock_repeater_count
        insert_buffer -buffer_cell $::clock_repeater_cell -load_pins [list $pin] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name clock_repeater_$::clock_repeater_count -net_name clock_repeater_$::clock_repeater_count
        set repeater [[net_driver [$iterm getNet]] getInst]
        lappend laid $repeater
        set iterm [passing_input $repeater]
        set pin [sta_pin $iterm]
    }
    return $laid
}
set clock_repeater_count 0

# Connects the input of a group's driver to the net in front of its present driver, one level
# nearer the root, and removes a tree buffer that is left without loads. Returns 0 where the
# level above is a clock gate or the clock port's own net.
proc tap_one_level_up {input} {
    set net [$input getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set above [passing_input [$driver getInst]]
    if {$above eq "" || [[$driver getInst] findITerm GCLK] ne "NULL"} {
        return 0
    }
    set upper [$above getNet]
    if {$upper eq "NULL" || [llength [$upper getBTerms]] > 0
            || [driver_distance $upper $input] > $::clock_tap_distance} {
        return 0
    }
    set pin [sta_pin $input]
    disconnect_pin [sta::find_net [$net getName]] $pin
    connect_pin [sta::find_net [$upper getName]] $pin
    # Through the timer's own edits, so that the parasitic estimates stay consistent
    if {[llength [sinks_below $net]] == 0 && [llength [$net getITerms]] == 1} {
        set net_name [$net getName]
        delete_instance [sta::find_instance [[$driver getInst] getName]]
        delete_net [sta::find_net $net_name]
    }
    return 1
}

# Port registers of a clock, or of every clock for "": those whose D input an input port reaches
# through buffers only, and those whose Q output reaches an output port so; their clock pins
proc direct_port_registers {clock} {
    set block [ord::get_db_block]
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $::clocks} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set nets [list $net]
            while {[llength $nets] > 0} {
                set nets [lassign $nets current]
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[passing_input $inst] eq $iterm && [$inst findITerm GCLK] eq "NULL"} {
                        set output [output_iterm $inst]
                        if {$output ne "" && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
                        lappend inputs [$inst findITerm CLK]
                    }
                }
            }
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            for {set depth 0} {$depth < 16} {incr depth} {
                set driver [net_driver $net]
                if {$driver eq ""} break
                set inst [$driver getInst]
                if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
                    lappend outputs [$inst findITerm CLK]
                    break
                }
                set above [passing_input $inst]
                if {$above eq "" || [$above getNet] eq "NULL"} break
                set net [$above getNet]
            }
        }
    }
    set result {}
    foreach list [list $inputs $outputs] {
        set kept {}
        foreach iterm [lsort -unique $list] {
            if {$clock eq "" || [driving_port $iterm] eq $clock} {
                lappend kept $iterm
            }
        }
        lappend result $kept
    }
    return $result
}

# Ungated port registers on one leaf net get a leaf buffer of their own, so that their arrival
# can be set apart from their neighbours'. Returns the new buffers' input pins.
proc split_port_leaves {iterms buffer} {
    set by_net [dict create]
    foreach iterm $iterms {
        if {[behind_clock_gate $iterm]} continue
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    set inputs {}
    dict for {net group} $by_net {
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach iterm $group {
            lassign [iterm_centre $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [sta_pin $iterm]
        }
        set count [llength $group]
        set leaf [insert_leaf_buffer $buffer $pins [lindex $group 0] [expr {$sum_x / $count}] \
            [expr {$sum_y / $count}]]
        lappend inputs [passing_input $leaf]
    }
    return $inputs
}

# Tree buffers whose output net has no load left, up each branch until none is found
proc remove_unloaded_clock_buffers {} {
    set block [ord::get_db_block]
    set masters [concat [cell_list clock_buffers] $::clock_gate_delay_cell $::clock_gate_short_cell]
    set removed 0
    while {1} {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $masters} continue
            set output [output_iterm $inst]
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                lappend found [list [$inst getName] [$net getName]]
            }
        }
        if {[llength $found] == 0} break
        foreach entry $found {
            lassign $entry inst_name net_name
            delete_instance [sta::find_instance $inst_name]
            delete_net [sta::find_net $net_name]
            incr removed
        }
    }
    return $removed
}

# Groups of a clock's sinks to balance, as lists of the driver's input pin, the sinks, the offset
# from the target and the kind, and the registers whose mean late arrival is the target. With
# split, each leaf net of ungated port registers first gets a leaf buffer of its own (the tree
# stage); without, the leaf buffers that stand are taken. Each offset is taken bias ns earlier.
proc clock_balance_groups {clock split bias} {
    set block [ord::get_db_block]
    lassign [direct_port_registers $clock] input_registers output_registers
    set groups {}
    set gated_ports [dict create]
    foreach {kind iterms offset} [list input $input_registers $::clock_input_offset \
            output $output_registers $::clock_output_offset] {
        foreach iterm $iterms {
            set gate [clock_gate_above $iterm]
            if {$gate ne ""} {
                dict set gated_ports [$gate getName] $offset
            }
        }
        if {$split} {
            set inputs [split_port_leaves $iterms $::cts_leaf_buffer]
        } else {
            set inputs [port_leaf_inputs $iterms]
        }
        foreach input $inputs {
            lappend groups [list $input [sinks_below [[output_iterm [$input getInst]] getNet]] \
                [expr {$offset - $bias}] $kind]
        }
    }
    set port_pins [concat $input_registers $output_registers]
    foreach inst [$block getInsts] {
        set gclk [$inst findITerm GCLK]
        if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
        if {[driving_port [$inst findITerm CLK]] ne $clock} continue
        set sinks [sinks_below [$gclk getNet]]
        # A gate in front of SRAM clock pins alone is the input of their SRAM group below.
        set srams 0
        foreach sink $sinks {
            incr srams [[[$sink getInst] getMaster] isBlock]
        }
        if {$srams > 0 && $srams == [llength $sinks]} continue
        set offset [expr {[dict exists $gated_ports [$inst getName]] ? [dict get $gated_ports [$inst getName]] : 0.0}]
        lappend groups [list [$inst findITerm CLK] $sinks [expr {$offset - $bias}] gate]
    }
    foreach inst [sram_insts] {
        foreach pin $::sram_clock_pins {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL" || [driving_port $iterm] ne $clock} continue
            # An SRAM clock pin behind a gate of its own (clocked only while its port is selected)
            # is balanced at the gate's clock pin, which is the one the tree can tap or pad.
            set gate [clock_gate_above $iterm]
            if {$gate ne ""} {
                lappend groups [list [$gate findITerm CLK] [list $iterm] \
                    [expr {$::clock_sram_offset - $bias}] sram]
                continue
            }
            set driver [net_driver [$iterm getNet]]
            if {$driver eq "" || [llength [sinks_below [$iterm getNet]]] != 1} {
                error "balance_clock_tree: [$inst getName]/$pin has no leaf buffer of its own"
            }
            lappend groups [list [passing_input [$driver getInst]] [list $iterm] \
                [expr {$::clock_sram_offset - $bias}] sram]
        }
    }

    # target: mean of the ungated registers that are not port registers
    set reference {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
        if {$iterm eq "NULL" || $iterm in $port_pins || [behind_clock_gate $iterm]} continue
        lappend reference $iterm
    }
    return [list $groups $reference]
}

# The input pins of the buffers that drive ungated port registers, one a leaf net
proc port_leaf_inputs {iterms} {
    set inputs {}
    set seen [dict create]
    foreach iterm $iterms {
        if {[behind_clock_gate $iterm]} continue
        set net [$iterm getNet]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "" || [passing_input [$driver getInst]] eq ""} {
            error "port_leaf_inputs: [[$iterm getInst] getName] has no leaf buffer"
        }
        lappend inputs [passing_input [$driver getInst]]
    }
    return $inputs
}

# Error of a group's mean late arrival from its target, or "" with no arrival
proc group_error {group target} {
    lassign $group input sinks offset kind
    set mean [mean_late_arrival $sinks]
    if {$mean eq ""} {
        return ""
    }
    return [expr {$mean - ($target + $offset)}]
}

# count delay cells in a chain in front of a group's input pin, at its place, named prefix_N
proc insert_delay_chain {input cell count prefix} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [iterm_centre $input] x y
    set at $input
    for {set index 0} {$index < $count} {incr index} {
        incr ::clock_delay_count
        insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $at]] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name ${prefix}_$::clock_delay_count -net_name ${prefix}_$::clock_delay_count
        set at [passing_input [[net_driver [$at getNet]] getInst]]
    }
}
set clock_delay_count 0

proc balance_clock_tree {clock} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    lassign [clock_balance_groups $clock 1 $::clock_tree_bias] groups reference
    set counts [dict create]
    foreach group $groups {
        dict incr counts [lindex $group 3]
    }
    puts "clock $clock: [llength $reference] ungated registers as reference; groups: $counts"

    set tolerance $::clock_group_tolerance
    set delay_cells 0
    set hops 0
    set hopped [dict create]

    # Late groups first: each is tapped at the nearest level of its branch whose arrival is early
    # enough for the group, judged by the arrival at that level's buffer input, in a few rounds,
    # since the repeaters' delay is known only once they stand.
    set repeater_delay $::clock_repeater_delay
    for {set round 1} {$round <= $::clock_tap_rounds} {incr round} {
        sta::worst_slack_cmd max
        set target [mean_late_arrival $reference]
        set taps {}
        foreach group $groups {
            lassign $group input sinks offset kind
            set error [group_error $group $target]
            if {$error eq ""} continue
            if {$error <= $tolerance} continue
            set here [late_clock_arrival [sta_pin $input]]
            set net [$input getNet]
            set chosen ""
            set levels 0
            while {$levels < $::clock_tap_levels} {
                set driver [net_driver $net]
                if {$driver eq "" || [[$driver getInst] findITerm GCLK] ne "NULL"} break
                set above [passing_input [$driver getInst]]
                if {$above eq "" || [$above getNet] eq "NULL" || [llength [[$above getNet] getBTerms]] > 0} break
                set net [$above getNet]
                incr levels
                # A tap gets repeaters on the way, whose delay it must pay.
                set repeaters [tap_repeaters [driver_distance $net $input]]
                set there [late_clock_arrival [sta_pin $above]]
                if {$here eq "" || $there eq ""} break
                set advance [expr {$here - $there - $repeaters * $repeater_delay}]
                set chosen [list $net $repeaters]
                # A group that ends early is padded by the passes below; one left late is not.
                if {$advance >= $error + $::clock_tap_margin} break
            }
            if {$chosen ne ""} {
                lappend taps $input {*}$chosen
            }
        }
        if {[llength $taps] == 0} break

        # Every tap of a round is chosen on the tree as it stood, since a repeater, once in, leaves
        # the arrivals to be found again; the rewiring goes first, as insert_buffer waits for its
        # estimates (EST-0104).
        foreach {input net repeaters} $taps {
            set pin [sta_pin $input]
            disconnect_pin [sta::find_net [[$input getNet] getName]] $pin
            connect_pin [sta::find_net [$net getName]] $pin
            incr hops
            dict set hopped $input 1
        }
        remove_unloaded_clock_buffers
        estimate_parasitics -placement
        set laid {}
        foreach {input net repeaters} $taps {
            lappend laid [lay_repeaters $net $input $repeaters]
        }
        estimate_parasitics -placement

        # the repeaters' delay at ss as they stand, wire included
        sta::worst_slack_cmd max
        set delays {}
        foreach chain $laid {
            foreach repeater $chain {
                set from [late_clock_arrival [sta_pin [passing_input $repeater]]]
                set to [late_clock_arrival [sta_pin [output_iterm $repeater]]]
                if {$from ne "" && $to ne ""} {
                    lappend delays [expr {$to - $from}]
                }
            }
        }
        if {[llength $delays] > 0} {
            set repeater_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
        }
        puts [format "clock %s: round %d, target %.3f ns, %d late groups tapped further up, repeaters %.3f ns each" \
            $clock $round $target [expr {[llength $taps] / 3}] $repeater_delay]
    }
    set removed [remove_unloaded_clock_buffers]
    estimate_parasitics -placement
    puts [format "clock %s: target %.3f ns, %d late groups tapped further up, %d buffers left without loads removed" \
        $clock $target $hops $removed]

    # delay of each cell at ss, as first guessed and then as measured
    set cell_delay [dict create $::clock_gate_delay_cell 0.5 $::clock_gate_short_cell 0.15]

    # Then delay cells in front of the early groups, one a group and pass. A group that ends late
    # loses the delay cell in front of it, or is tapped one level further up, a few times at most.
    for {set pass 1} {$pass <= $::clock_balance_passes} {incr pass} {
        sta::worst_slack_cmd max
        set target [mean_late_arrival $reference]
        set acted 0
        set worst 0.0
        set early {}
        foreach group $groups {
            lassign $group input sinks offset kind
            set error [group_error $group $target]
            if {$error eq ""} continue
            set worst [expr {max($worst, abs($error))}]
            if {$error > $tolerance} {
                set driver [net_driver [$input getNet]]
                set own [expr {$driver ne "" && [string match clock_balance_* [[$driver getInst] getName]]}]
                set count [expr {[dict exists $hopped $input] ? [dict get $hopped $input] : 0}]
                if {($own || $count < $::clock_group_hops) && [tap_one_level_up $input]} {
                    dict set hopped $input [expr {$count + 1}]
                    incr hops
                    incr acted
                }
            } elseif {$error < -$tolerance} {
                lappend early $input $error
            }
        }
        # insert_buffer refuses to start while rewired nets wait for their estimates (EST-0104).
        # A cell goes in only where its delay, as measured on the cells already placed, brings the
        # group nearer its target than the tolerance allows it to stay, so no group is padded and
        # stripped in turn.
        estimate_parasitics -placement
        set placed {}
        foreach {input error} $early {
            set cell ""
            foreach candidate [list $::clock_gate_delay_cell $::clock_gate_short_cell] {
                if {-$error >= [dict get $cell_delay $candidate] - $tolerance} {
                    set cell $candidate
                    break
                }
            }
            if {$cell eq ""} continue
            # As many cells in a chain as the error takes, up to clock_delay_chain a pass, since one
            # cell a pass left groups 0.75 ns early after ten passes (trial T17).
            set delay [dict get $cell_delay $cell]
            set count [expr {min($::clock_delay_chain, max(1, int(floor((-$error + $tolerance) / $delay))))}]
            insert_delay_chain $input $cell $count clock_balance
            incr delay_cells $count
            lappend placed $cell $input
            incr acted
        }
        if {[llength $placed] > 0} {
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set sums [dict create]
            foreach {cell input} $placed {
                set inst [[net_driver [$input getNet]] getInst]
                set delay [expr {[late_clock_arrival [sta_pin [output_iterm $inst]]] \
                    - [late_clock_arrival [sta_pin [passing_input $inst]]]}]
                dict lappend sums $cell $delay
            }
            dict for {cell delays} $sums {
                dict set cell_delay $cell [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
            }
        }
        puts [format "clock %s: pass %d, target %.3f ns, worst group %.3f ns from its target, %d changes; cells %s" \
            $clock $pass $target $worst $acted [dict map {cell delay} $cell_delay {format %.3f $delay}]]
        if {$acted == 0} break
        estimate_parasitics -placement
    }

    # result per kind of group
    incr removed [remove_unloaded_clock_buffers]
    estimate_parasitics -placement
    report_clock_groups $clock $groups $reference
    puts "clock $clock: $hops taps moved up, $delay_cells delay cells, $removed buffers left without loads removed"
}

# Each kind of group's spread from the target, on the parasitics estimated last
proc report_clock_groups {clock groups reference} {
    sta::worst_slack_cmd max
    set target [mean_late_arrival $reference]
    foreach kind {gate sram input output} {
        set errors {}
        foreach group $groups {
            lassign $group input sinks offset group_kind
            if {$group_kind ne $kind} continue
            set mean [mean_late_arrival $sinks]
            if {$mean ne ""} {
                lappend errors [expr {$mean - $target}]
            }
        }
        if {[llength $errors] > 0} {
            puts [format "clock %s: %d %s groups from %+.3f to %+.3f ns of the target %.3f ns" $clock \
                [llength $errors] $kind [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $target]
        }
    }
}

# After global route, and again in the ECO: each group that the routed wires left early gets delay
# cells in front of it, as many as its error takes at the cell's delay measured on the tree
# (clock_pad_delay), and each group left late loses as many of the delay cells that stand in front
# of it, in one step, since a delay cell barely loads the net above it. A late group without delay
# cells in front stays late; the tree stage aims every group clock_tree_bias ns early for that. Run
# inside an incremental global route, on the parasitics that the session has. The cells go in before any
# rewiring, as insert_buffer waits for the estimates of rewired nets (EST-0104).
proc pad_clock_groups {clock} {
    lassign [clock_balance_groups $clock 0 0.0] groups reference
    puts "clock $clock: groups before padding"
    report_clock_groups $clock $groups $reference
    set target [mean_late_arrival $reference]
    set tolerance $::clock_group_tolerance
    set padded 0
    set cells 0
    set late {}
    foreach group $groups {
        lassign $group input sinks offset kind
        set error [group_error $group $target]
        if {$error eq ""} continue
        if {$error > $tolerance} {
            lappend late $input $error $kind
            continue
        }
        if {$error >= -$tolerance} continue
        set count [expr {int(floor((-$error + $tolerance) / $::clock_pad_delay))}]
        if {$count < 1} continue
        insert_delay_chain $input $::clock_gate_delay_cell $count clock_pad
        incr padded
        incr cells $count
    }
    set stripped 0
    set removed 0
    set left {}
    foreach {input error kind} $late {
        set count [expr {int(floor(($error + $tolerance) / $::clock_pad_delay))}]
        set done 0
        while {$done < $count} {
            set driver [net_driver [$input getNet]]
            if {$driver eq "" || ![string match clock_balance_* [[$driver getInst] getName]]
                    && ![string match clock_pad_* [[$driver getInst] getName]]} break
            if {![tap_one_level_up $input]} break
            incr done
        }
        if {$done > 0} {
            incr stripped
            incr removed $done
        }
        if {$done < $count} {
            lappend left [format "%s %s %+.3f" $kind [[$input getInst] getName] \
                [expr {$error - $done * $::clock_pad_delay}]]
        }
    }
    puts "clock $clock: $padded early groups padded with $cells delay cells,\
        $stripped late groups lost $removed; [llength $left] groups left late: $left"
    return [list $groups $reference]
}

# Distance of an offset from a band {low high}, zero inside it
proc band_distance {offset band} {
    lassign $band low high
    return [expr {$offset < $low ? $low - $offset : ($offset > $high ? $offset - $high : 0.0)}]
}

# Port groups left outside their band by whole delay stages get their leaf buffer resized, which
# moves them by less than a stage (the input band is 0.1 ns wide, a clkbuf_2 stage 0.178 ns). Each
# size is timed in place and the one nearest the band kept, provided the group's clock pins stay
# within cts_sink_slew. Returns the number of leaf buffers resized.
proc trim_port_groups {clock} {
    lassign [clock_balance_groups $clock 0 0.0] groups reference
    sta::worst_slack_cmd max
    set target [mean_late_arrival $reference]
    set scene [sta::cmd_scene]
    set resized 0
    foreach group $groups {
        lassign $group input sinks offset kind
        if {$kind ni {input output}} continue
        set band [expr {$kind eq "input" ? $::clock_input_band : $::clock_output_band}]
        set mean [mean_late_arrival $sinks]
        if {$mean eq "" || [band_distance [expr {$mean - $target}] $band] == 0.0} continue
        set inst [$input getInst]
        set name [$inst getName]
        set original [[$inst getMaster] getName]
        set best $original
        set best_distance [band_distance [expr {$mean - $target}] $band]
        foreach master $::clock_trim_cells {
            if {$master eq $original} continue
            replace_cell $name $master
            sta::worst_slack_cmd max
            set distance [band_distance [expr {[mean_late_arrival $sinks] - $target}] $band]
            set slew 0.0
            foreach sink $sinks {
                set slew [expr {max($slew, [pin_slew [sta_pin $sink] $scene])}]
            }
            if {$slew <= $::cts_sink_slew && $distance < $best_distance - 0.001} {
                set best $master
                set best_distance $distance
            }
        }
        replace_cell $name $best
        if {$best ne $original} {
            incr resized
            puts [format "clock %s: %s group %s %s -> %s, %.3f ns outside its band" $clock $kind $name \
                [string map [list $::cell_prefix {}] $original] [string map [list $::cell_prefix {}] $best] \
                $best_distance]
        }
    }
    sta::worst_slack_cmd max
    return $resized
}

# The first clock gate above a clock pin, or "" for an ungated one
# Port groups on the routed wires' extraction, in the first closing round, as the clock-tree
# report reads them: the offset of a group's mean from the mean of every register clock pin of
# its clock, gated or not, at the midpoint of the early and late arrivals. Under the SDC's equal
# early and late derates on clock cells and wires that midpoint is the late arrival divided by
# clock_late_derate. A group whose offset lies more than clock_trim_window from its band's centre
# gets its leaf buffer, and then each delay cell that feeds that leaf alone, resized in turn among
# clock_routed_trim_cells to the size that brings it nearest the centre, provided its clock pins and
# the cell's loads stay within cts_sink_slew; a larger size must gain clock_trim_gain ns over a
# smaller one. The closing route changes only the changed cells' nets, so the group keeps the
# place that its extraction gave it (run 18: groups trimmed on the ECO's estimates moved by up to
# 0.07 ns once the ECO's route was extracted). A late group may lose a delay cell (below).
# Returns the number of cells resized or removed; the leaf buffers whose input net changed are
# added to ::closing_touched, whose nets the closing route lays again.
proc trim_port_groups_routed {clock kinds} {
    lassign [clock_balance_groups $clock 0 0.0] groups reference
    sta::worst_slack_cmd max
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set arrival [late_clock_arrival $pin]
        if {$arrival ne ""} {
            lappend times $arrival
        }
    }
    if {[llength $times] == 0} {
        error "trim_port_groups_routed: $clock reaches no register"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set scene [sta::cmd_scene]
    set resized 0
    foreach group $groups {
        lassign $group input sinks offset kind
        if {$kind ni $kinds} continue
        lassign [expr {$kind eq "input" ? $::clock_input_band : $::clock_output_band}] low high
        set centre [expr {($low + $high) / 2.0}]
        set error [trim_error $sinks $mean $centre]
        if {$error eq "" || abs($error) <= $::clock_trim_window} continue
        set start $error
        set cells [linsert [exclusive_delay_cells $input] 0 [$input getInst]]
        lassign [trim_sizes $cells $sinks $mean $centre $error $scene] error changes
        # Sizes move a group by 0.01 to 0.07 ns (a smaller cell is slower but loads the stage
        # before it less). A group that they leave late past its band is tried without the first
        # delay cell in front of it, sized again, and kept so if that brings it nearer the centre;
        # else the cell and the sizes are put back.
        if {$error > ($high - $low) / 2.0 && [llength $cells] > 1} {
            set saved {}
            foreach inst $cells {
                lappend saved [$inst getName] [[$inst getMaster] getName]
            }
            lassign [bypass_delay_cell $input] cell net upper
            set rest [linsert [exclusive_delay_cells $input] 0 [$input getInst]]
            lassign [trim_sizes $rest $sinks $mean $centre [trim_error $sinks $mean $centre] $scene] \
                bypassed more
            if {abs($bypassed) < abs($error)} {
                set cell_name [$cell getName]
                set net_name [$net getName]
                delete_instance [sta::find_instance $cell_name]
                delete_net [sta::find_net $net_name]
                lappend ::closing_touched [$input getInst]
                lappend changes "$cell_name removed" {*}$more
                set error $bypassed
            } else {
                set pin [sta_pin $input]
                disconnect_pin [sta::find_net [$upper getName]] $pin
                connect_pin [sta::find_net [$net getName]] $pin
                connect_pin [sta::find_net [$upper getName]] [sta::find_pin "[$cell getName]/A"]
                foreach {name master} $saved {
                    if {[[[ord::get_db_block] findInst $name] getMaster] ne [[ord::get_db] findMaster $master]} {
                        replace_cell $name $master
                    }
                }
                set error [trim_error $sinks $mean $centre]
            }
        }
        incr resized [llength $changes]
        puts [format "clock %s: %s group %s from %+.3f to %+.3f ns of its band's centre %+.3f: %s" $clock $kind \
            [[$input getInst] getName] $start $error $centre [expr {[llength $changes] ? [join $changes ", "] : "no size nearer"}]]
    }
    return $resized
}

# The delay cell that drives a group's input alone is bypassed: the input takes the cell's input
# net, which the cell's place, beside the input, already reaches. The cell stays, driving nothing,
# and is returned with its output net, to be deleted or reconnected.
proc bypass_delay_cell {input} {
    set cell [[net_driver [$input getNet]] getInst]
    set net [$input getNet]
    set upper [[passing_input $cell] getNet]
    set pin [sta_pin $input]
    set cell_input [sta_pin [passing_input $cell]]
    disconnect_pin [sta::find_net [$upper getName]] $cell_input
    disconnect_pin [sta::find_net [$net getName]] $pin
    connect_pin [sta::find_net [$upper getName]] $pin
    return [list $cell $net $upper]
}

# Each of cells resized in turn to the size that brings the group nearest its band's centre, its
# sinks and the cell's loads within cts_sink_slew, until the group is within clock_trim_window;
# returns the group's error and the changes
proc trim_sizes {cells sinks mean centre error scene} {
    set changes {}
    foreach inst $cells {
        set name [$inst getName]
        set original [[$inst getMaster] getName]
        set best $original
        set best_error $error
        foreach master $::clock_routed_trim_cells {
            if {$master eq $original} continue
            replace_cell $name $master
            set candidate [trim_error $sinks $mean $centre]
            set slew 0.0
            foreach iterm [concat $sinks [[[output_iterm $inst] getNet] getITerms]] {
                if {[$iterm isInputSignal]} {
                    set slew [expr {max($slew, [pin_slew [sta_pin $iterm] $scene])}]
                }
            }
            # The sizes go from small to large, and a larger one must gain clock_trim_gain ns, so
            # that ties go to the cell that takes less power.
            if {$candidate ne "" && $slew <= $::cts_sink_slew
                    && abs($candidate) < abs($best_error) - $::clock_trim_gain} {
                set best $master
                set best_error $candidate
            }
        }
        replace_cell $name $best
        set error $best_error
        if {$best ne $original} {
            lappend changes "$name [string map [list $::cell_prefix {}] $original]->[string map [list $::cell_prefix {}] $best]"
        }
        if {abs($error) <= $::clock_trim_window} break
    }
    return [list $error $changes]
}

# The delay cells above a group's input, nearest first, each of which drives only the next
proc exclusive_delay_cells {input} {
    set cells {}
    set at $input
    while {1} {
        set driver [net_driver [$at getNet]]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match clock_pad_* [$inst getName]] && ![string match clock_balance_* [$inst getName]]} break
        set loads 0
        foreach iterm [[$at getNet] getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads != 1} break
        lappend cells $inst
        set at [passing_input $inst]
    }
    return $cells
}

# A group's offset as the clock-tree report reads it, less its band's centre, or "" with no arrival
proc trim_error {sinks mean centre} {
    # arrivals are searched again only on a slack query, not on reading them
    sta::worst_slack_cmd max
    set group [mean_late_arrival $sinks]
    if {$group eq ""} {
        return ""
    }
    return [expr {($group - $mean) / $::clock_late_derate - $centre}]
}

proc clock_gate_above {iterm} {
    set current $iterm
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$current getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return $inst
        }
        set current [passing_input $inst]
        if {$current eq ""} {
            return ""
        }
    }
    error "clock_gate_above: no clock source within 64 levels of [[$iterm getInst] getName]"
}
