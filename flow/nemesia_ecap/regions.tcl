# Placement regions by data flow, for global placement only
#
# Global placement alone packed all channel logic into one cluster in the middle of the band, about
# 1 mm from the outer delay lines. Each unit's cells are grouped here and held in a region beside
# the macro or pins that they serve while the global placer runs. The groups are removed again
# before repair and legalization, so that buffers added later and the legalizer are not fenced.

# seeds by instance name
proc region_seed {name} {
    if {[regexp {^channel_slice\\?\[(\d)\\?\]\.} $name -> channel]} {
        return ch$channel
    }
    foreach {pattern group} {
        {^(u_commit|u_record_buffer|u_link_out)\.} record
        {^(u_ahb_regs|u_cfg_cdc)\.} ahb
        {^adc_(data|ovr)_port} adc
        {^(trig_\w+_port|u_trigger_rx|u_timebase|u_reset_sync)\.?} free
    } {
        if {[regexp $pattern $name]} {
            return $group
        }
    }
    return ""
}

proc label_instances {max_pins rounds agreement} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set group [region_seed [$inst getName]]
        if {$group ne ""} {
            set label($inst) $group
        }
    }

    # neighbours over signal nets of modest fanout
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set insts {}
        foreach iterm [$net getITerms] {
            lappend insts [$iterm getInst]
        }
        if {[llength $insts] < 2 || [llength $insts] > $max_pins} {
            continue
        }
        foreach a $insts {
            foreach b $insts {
                if {$a ne $b} {
                    lappend neighbours($a) $b
                }
            }
        }
    }

    # An unnamed cell takes the group that most of its labelled neighbours have, where they
    # agree, so logic between two units stays free.
    for {set round 0} {$round < $rounds} {incr round} {
        array unset new
        foreach inst [array names neighbours] {
            if {[info exists label($inst)]} {
                continue
            }
            array unset votes
            set total 0
            foreach other $neighbours($inst) {
                if {[info exists label($other)]} {
                    incr votes($label($other))
                    incr total
                }
            }
            set best ""
            set best_count 0
            foreach {group count} [array get votes] {
                if {$count > $best_count} {
                    set best $group
                    set best_count $count
                }
            }
            if {$total > 0 && $best_count >= $agreement * $total} {
                set new($inst) $best
            }
        }
        if {[array size new] == 0} {
            break
        }
        array set label [array get new]
    }
    return [array get label]
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_box {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# region boxes in um, from the macros and the core
proc region_boxes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] cx0 cy0 cx1 cy1
    set roles [sram_roles]
    set halo $::macro_halo
    set depth $::region_depth

    lassign [macro_box [dict get $roles rb0]] rx0 - rx1 ry1
    lassign [macro_box [dict get $roles rb1]] - ry0
    set buffer_left [expr {$rx0 - $halo}]
    set buffer_bottom [expr {$ry0 - $halo}]
    set buffer_top [expr {$ry1 + $halo}]
    lassign [macro_box [dict get $roles dl0]] - band_top
    lassign [macro_box [dict get $roles dl4]] - - - band_bottom
    set band_top [expr {$band_top - $halo}]
    set band_bottom [expr {$band_bottom + $halo}]

    # Channels 0 to 3 stand below their SRAMs and 4 to 7 above theirs. Where a band reaches over
    # the record buffer, it steps down (or up) beside it.
    for {set channel 0} {$channel < 8} {incr channel} {
        lassign [macro_box [dict get $roles dl$channel]] x0 - x1
        set left [expr {max($x0 - $::region_side, $cx0 + $::region_edge)}]
        set right [expr {$x1 + $::region_side}]
        if {$channel < 4} {
            set bottom [expr {$band_top - $depth}]
            if {$right > $buffer_left} {
                set list [list [list $left $buffer_top $right $band_top] \
                    [list $left $bottom $buffer_left $buffer_top]]
            } else {
                set list [list [list $left $bottom $right $band_top]]
            }
        } else {
            set top [expr {$band_bottom + $depth}]
            if {$right > $buffer_left} {
                set list [list [list $left $band_bottom $right $buffer_bottom] \
                    [list $left $buffer_bottom $buffer_left $top]]
            } else {
                set list [list [list $left $band_bottom $right $top]]
            }
        }
        dict set boxes ch$channel $list
    }

    # commit, record buffer and link west of rb0 and rb1, and in the east strip up to the link pins
    dict set boxes record [list \
        [list [expr {$buffer_left - $::region_record_width}] [expr {$band_bottom + $depth}] \
            $buffer_left [expr {$band_top - $depth}]] \
        [list [expr {$rx1 + $halo}] $buffer_bottom $cx1 [expr {$cy0 + $::region_link_top}]]]

    # AHB slave and configuration crossing east of channel 3's SRAM and in the strip by the AHB pins
    lassign [macro_box [dict get $roles dl3]] - - x1
    dict set boxes ahb [list [list [expr {$x1 + $halo}] $buffer_top $cx1 $cy1] \
        [list [expr {$rx1 + $halo}] [expr {$cy0 + $::region_link_top}] $cx1 $buffer_top]]

    # ADC port registers along the west edge of the band
    dict set boxes adc [list [list $cx0 $band_bottom [expr {$cx0 + $::region_edge}] $band_top]]
    return $boxes
}

proc create_placement_regions {} {
    set block [ord::get_db_block]
    set labels [label_instances $::region_max_pins $::region_rounds $::region_agreement]
    set boxes [region_boxes]
    dict for {name list} $boxes {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        foreach box $list {
            lassign $box x0 y0 x1 y1
            odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
        }
        set group($name) [odb::dbGroup_create $region $name]
        set count($name) 0
    }
    dict for {inst name} $labels {
        if {$name eq "free" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        $group($name) addInst $inst
        incr count($name)
    }
    foreach name [lsort [array names count]] {
        puts [format "region %-8s %5d instances in %s" $name $count($name) [dict get $boxes $name]]
    }
}

proc remove_placement_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}
