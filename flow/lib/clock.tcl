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
