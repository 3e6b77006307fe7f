# Detailed routing with kept guides

# Instances within the given distance (um) of any of the given ones, those included
proc instances_near {insts distance} {
    set block [ord::get_db_block]
    set reach [expr {max(1, round($distance * [$block getDbUnitsPerMicron]))}]
    set bins [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] $inst
    }
    set near [dict create]
    foreach inst $insts {
        dict set near $inst 1
        lassign [$inst getLocation] x y
        set bx [expr {$x / $reach}]
        set by [expr {$y / $reach}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [expr {$bx + $dx}],[expr {$by + $dy}]
                if {[dict exists $bins $key]} {
                    foreach neighbour [dict get $bins $key] {
                        dict set near $neighbour 1
                    }
                }
            }
        }
    }
    return [dict keys $near]
}

# Destroys the wires of every signal net on the given instances; returns the number of nets
proc destroy_instance_wires {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $nets]
}

# Reports print names without the database's escapes, so that
# u_link_out.capture_data[0]$_DFF_PN0_ is stored as u_link_out.capture_data\[0\]$_DFF_PN0_: run 16's
# second and third closing rounds found none of the 20 such pins over the slew limit and left them.
proc find_instance {name} {
    set block [ord::get_db_block]
    set plain [string map {\\ {}} $name]
    foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

# Nets whose kept wire has a point inside one of the net's own pins on an edge of the detailed
# router's worker boxes. The router works in boxes of worker_box_gcells gcells, tiled from the
# gcell grid's origin shifted by each of worker_box_offsets gcells in turn, and cuts a wire where
# it leaves a box. A kept wire that runs over a pin and is cut on that pin has left the router
# without an access point at the pin in the next incremental route (DRT-1231): at the stops of
# run 11's third closing round and of run 12's two rounds, each a flop's RESET_B pin that its
# reset net passed through, cut at x = 1980.300, 1593.900 and 1607.700 um (gcells 287, 231 and
# 233 of 6.9 um, on the edges of the tilings at offsets 0, 0 and -5). On the databases before those
# stops the test flagged 370 to 392 nets, the nets of all three pins among them.
proc box_edge_pin_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "box_edge_pin_nets: the database has no gcell grid"
    }
    if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
        error "box_edge_pin_nets: the gcell grid is not one pattern on each axis"
    }
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    set edge_residues {}
    foreach offset $::worker_box_offsets {
        lappend edge_residues [expr {$offset % $::worker_box_gcells}]
    }
    set on_edge {{c origin step residues box} {
        if {($c - $origin) % $step != 0} {
            return 0
        }
        return [expr {[lsearch $residues [expr {(($c - $origin) / $step) % $box}]] >= 0}]
    }}
    set nets {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set points {}
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                lappend points {*}[lrange [$decoder getPoint] 0 1]
            }
        }
        set hit 0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
            foreach {x y} $points {
                if {$x > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1
                    && [apply $on_edge $x $x_origin $x_step $edge_residues $::worker_box_gcells]} {
                    set hit 1
                    break
                }
                if {$y > $y0 && $y < $y1 && $x >= $x0 && $x <= $x1
                    && [apply $on_edge $y $y_origin $y_step $edge_residues $::worker_box_gcells]} {
                    set hit 1
                    break
                }
            }
            if {$hit} break
        }
        if {$hit} {
            lappend nets $net
        }
    }
    return $nets
}

# With wires kept from an earlier route, the router can stop on a pin of an unchanged cell that
# has no access point left (DRT-1231), and the error ends the session. The nets that
# box_edge_pin_nets finds lose their wires ahead of every route, their guides being kept. If the
# router stops all the same, scripts/route_retry.sh lists the pin in STAGE.access_pins and runs the
# stage again, and the wires of that cell's nets and its neighbours' are destroyed as well.
proc route_detail {drc_report} {
    set edge_nets [box_edge_pin_nets]
    foreach net $edge_nets {
        odb::dbWire_destroy [$net getWire]
    }
    puts "route_detail: [llength $edge_nets] nets with a kept wire cut on a worker box edge inside\
        one of their pins lose their wires"
    set pins_file $::build_dir/$::stage.access_pins
    if {[file exists $pins_file]} {
        set file [open $pins_file]
        set names [split [string trim [read $file]] "\n"]
        close $file
        set insts {}
        foreach pin $names {
            if {![regexp {^(\S+)/[^/\s]+$} $pin -> name]} {
                error "$pins_file: unread line $pin"
            }
            set inst [find_instance $name]
            if {$inst eq "NULL"} {
                error "$pins_file: no instance for $pin"
            }
            lappend insts $inst
        }
        set nets [destroy_instance_wires [instances_near $insts $::eco_neighbour_distance]]
        puts "route_detail: [llength $insts] pins without access before, $nets nets around them lose their wires"
    }
    detailed_route -output_drc $drc_report -droute_end_iter $::droute_end_iter -verbose 1
}

# Name, location and master of every instance
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $states
}

# Instances that are new, moved or resized since the given states
proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
            || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Gate pins that check_antennas -verbose, captured in report, finds over the rule on the routed
# wires: a dict of pin name to net name. Every line of the report must be read, or the step fails.
proc antenna_report_pins {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set violating [dict create]
    set net ""
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^Net: (\S+)$} $line -> net]} {
            set pin ""
        } elseif {[regexp {^  Pin: +(\S+) \(\S+\)$} $line -> pin]} {
            if {$net eq ""} {
                error "antenna_report_pins: $report: pin before any net: $line"
            }
        } elseif {[string match {*(VIOLATED)*} $line]} {
            if {$pin eq ""} {
                error "antenna_report_pins: $report: violation outside a pin: $line"
            }
            dict set violating $pin $net
        } elseif {[string trim $line] eq ""
                || [regexp {^    Layer: \S+$} $line]
                || [regexp {^      (Partial|Cumulative) (side )?area ratio: +[0-9.]+$} $line]
                || [regexp {^      Required ratio: +[0-9.]+ \([A-Za-z ]+\) *$} $line]
                || [regexp {^\[INFO ANT-000[12]\] Found [0-9]+ (net|pin) violations\.$} $line]} {
            continue
        } else {
            error "antenna_report_pins: $report: unread line: $line"
        }
    }
    return $violating
}

# The instance of the pin named pin (instance/pin) and the net named net_name
proc pin_instance_net {pin net_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "$pin on $net_name not found"
    }
    return [list $inst $net]
}

# Diodes for one round of antenna repair. The resizer leaves locked cells alone, so the lock holds
# for the diodes' legalization only.
# One diode beside each gate pin of the dict violating (pin name to net name, as antenna_report_pins
# gives it), returning the number laid. repair_antennas judges the global route instead, in which
# the jumpers laid at global route no longer stand, so on run 15's routed database it put 2,369
# diodes on 608 nets where the wires broke the rule on 73 nets at 95 pins.
proc insert_pin_diodes {violating} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::diode_cell]
    set laid 0
    dict for {pin net_name} $violating {
        lassign [pin_instance_net $pin $net_name] inst net
        incr ::pin_diode_count
        set diode [odb::dbInst_create $block $master "antenna_pin_${::stage}_$::pin_diode_count"]
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setOrient [$inst getOrient]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        incr laid
    }
    puts "antennas: $laid diodes beside [dict size $violating] pins over the rule on [llength [lsort -unique [dict values $violating]]] nets"
    return $laid
}
set pin_diode_count 0

# Passes of antenna repair on a routed database, until check_antennas, captured in
# report_dir/name.txt, finds no net over the rule or passes have been made; returns the nets left.
# Each pass puts one diode beside each pin over the rule, or a buffer where a diode does too
# little: on a macro's input, whose view gives 0.06 um2 of gate, each diode raised the allowed
# side-area ratio by about 174 in run 21, where a met4 wire into an SRAM address pin was 688 to
# 3,585 over it through the closing round and four passes; and on a pin that a diode of an earlier
# pass did not mend. A buffer's input has 0.74 um2 of gate. Clock nets keep to diodes. Only the
# violating nets and the nets of the cells around each new cell lose their wires and are routed
# again. Reports: name.pins.N.txt for pass N, name.drc.rpt, and name.txt after the last pass.
proc antenna_passes {name passes} {
    set block [ord::get_db_block]
    set report_dir $::report_dir
    set pass 0
    set pins_with_diodes [dict create]
    while {[set left [antenna_violations $report_dir/$name.txt]] > 0} {
        if {[incr pass] > $passes} {
            puts "antennas: $left nets over the rule left after $passes passes"
            break
        }
        set before [cell_states]
        remove_fill
        global_route -start_incremental
        capture $report_dir/$name.pins.$pass.txt {check_antennas -verbose} 0
        set pins [antenna_report_pins $report_dir/$name.pins.$pass.txt]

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
            puts "antennas: pass $pass, [buffer_antenna_pins $buffered $::antenna_buffer\
                $::macro_output_offset] buffers"
        }
        insert_pin_diodes $diodes
        legalize_changed $before

        set violating_nets [dict create]
        set file [open $report_dir/$name.pins.$pass.txt]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^Net: (\S+)$} $line -> net_name]} {
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    error "antenna_passes: net $net_name of the antenna report not found"
                }
                dict set violating_nets [$net getName] $net
            }
        }
        close $file
        dict for {net_name net} $violating_nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set changed [changed_cells $before]
        set neighbour_nets [destroy_instance_wires [instances_near $changed $::eco_neighbour_distance]]
        puts "antennas: pass $pass, [llength $changed] new cells, [dict size $violating_nets] violating\
            nets and $neighbour_nets nets around the new cells lose their wires"

        global_route -end_incremental
        filler_placement [cell_list fill_cells]
        global_connect
        route_detail $report_dir/$name.drc.rpt
        stage_step "antennas repaired and routed again (pass $pass)"
        capture $report_dir/$name.txt {check_antennas}
    }
    return $left
}

# One buffer beside each gate pin of the dict pins (pin name to net name), so that the wire over
# the rule ends on the buffer's input and only a short wire joins the buffer's output to the pin.
# A macro's pin gets its buffer outside the nearest macro edge, past the halo; any other pin gets it
# at its own cell, where the legalizer then puts it on the nearest free site. insert_buffer needs
# the detailed placer to have placed once in the session. Returns the number of buffers.
proc buffer_antenna_pins {pins buffer offset} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set added 0
    dict for {pin_name net_name} $pins {
        lassign [pin_instance_net $pin_name $net_name] inst net
        set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
        set pin [sta::find_pin $pin_name]
        if {$iterm eq "NULL" || $pin eq "NULL" || $pin eq ""} {
            error "buffer_antenna_pins: no pin $pin_name"
        }
        lassign [iterm_centre $iterm] x y
        if {[[$inst getMaster] isBlock]} {
            lassign [beyond_macro_edge [$inst getBBox] $x $y $offset] x y
        }
        set index 0
        while {[$block findInst antenna_pin_buffer_[incr index]] ne "NULL"} {}
        insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name antenna_pin_buffer_$index -net_name antenna_pin_net_$index
        puts "antennas: buffer antenna_pin_buffer_$index beside $pin_name, which $net_name drove"
        incr added
    }
    return $added
}

# Pins grouped around the farthest first: each {distance iterm x y} joins the first group whose
# seed lies within reach, or seeds a new one; returns {seed_x seed_y {{iterm x y} ...}} each
proc group_by_reach {far reach} {
    set groups {}
    foreach entry [lsort -real -decreasing -index 0 $far] {
        lassign $entry distance iterm x y
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] sx sy members
            if {hypot($x - $sx, $y - $sy) <= $reach} {
                lappend members [list $iterm $x $y]
                lset groups $i [list $sx $sy $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list [list $iterm $x $y]]]
        }
    }
    return $groups
}

# Nets that took more than max_diodes antenna diodes get buffers in their place. Each diode sits
# beside the input pin that needed it. Those pins are grouped, farthest from the driver first, with
# every pin within reach um of a group's first pin, and each group gets a buffer at its centre, so
# that the long wire ends on the buffer's input. A buf_8 input has 0.74 um2 of gate against 0.144
# um2 on a flop's D pin and 0.06 um2 on an SRAM input in our view, while each diode after the first
# raises the allowed side-area ratio by only about 175, so a wire that needs tens of diodes at the
# pin needs one or none at the buffer. The other pins stay on the driver. Clock nets, and diodes
# beside the buffers of an earlier round, are left alone. The diodes are removed after every buffer
# is in, because insert_buffer stops on parasitics made stale by any other edit (EST-0104); the
# cells are then legalized and the changed nets routed again. Returns the number of buffers.
proc buffer_antenna_nets {max_diodes buffer reach} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set reach [expr {$reach * $dbu}]
    set diodes [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::diode_cell} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict lappend diodes [$net getName] $inst
            }
        }
    }
    set added 0
    set index 0
    set removed {}
    dict for {net_name insts} $diodes {
        if {[llength $insts] <= $max_diodes} continue
        set net [$block findNet $net_name]
        if {[$net getSigType] eq "CLOCK"} {
            puts "antennas: clock net $net_name keeps its [llength $insts] diodes"
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::diode_cell} continue
            if {[$iterm isOutputSignal]} {
                set driver [iterm_centre $iterm]
            } elseif {[$iterm isInputSignal]} {
                lappend loads [list $iterm {*}[iterm_centre $iterm]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set box [$bterm getBBox]
                set driver [list [$box xCenter] [$box yCenter]]
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            puts "antennas: $net_name has no driver or load and keeps its [llength $insts] diodes"
            continue
        }

        # the pin beside each diode
        set protected [dict create]
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set nearest ""
            foreach load $loads {
                lassign $load iterm lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $load
                    set best $distance
                }
            }
            if {![string match antenna_buffer_* [[[lindex $nearest 0] getInst] getName]]} {
                dict set protected [lindex $nearest 0] $nearest
            }
        }
        if {[dict size $protected] == 0} {
            puts "antennas: $net_name keeps its [llength $insts] diodes, all beside antenna buffers"
            continue
        }

        lassign $driver dx dy
        set far {}
        dict for {iterm load} $protected {
            lassign $load iterm x y
            lappend far [list [expr {hypot($x - $dx, $y - $dy)}] $iterm $x $y]
        }
        set groups [group_by_reach $far $reach]
        foreach group $groups {
            lassign $group sx sy members
            set pins {}
            set cx 0.0
            set cy 0.0
            foreach member $members {
                lassign $member iterm x y
                set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                set pin [sta::find_pin $name]
                if {$pin eq "NULL" || $pin eq ""} {
                    error "buffer_antenna_nets: no timing pin for $name"
                }
                lappend pins $pin
                set cx [expr {$cx + $x}]
                set cy [expr {$cy + $y}]
            }
            set cx [expr {$cx / [llength $members] / $dbu}]
            set cy [expr {$cy / [llength $members] / $dbu}]
            while {[$block findInst antenna_buffer_[incr index]] ne "NULL"} {}
            insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $cx $cy] \
                -buffer_name antenna_buffer_$index -net_name antenna_net_$index
            incr added
        }
        lappend removed {*}$insts
        puts [format "antennas: %s gives up %d diodes, %d of its %d loads behind %d buffers" $net_name \
            [llength $insts] [dict size $protected] [llength $loads] [llength $groups]]
    }

    global_route -start_incremental
    foreach inst $removed {
        odb::dbInst_destroy $inst
    }
    detailed_placement
    global_route -end_incremental
    puts "antennas: $added buffers in place of [llength $removed] diodes"
    return $added
}

# Only new and resized cells move: the rest are locked while the legalizer runs.
proc legalize_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Pins of a report of slew and load violators (report_check_types -violators), each with the net
# that it is on and its slew or load; fanout lines are left out
proc violating_pins {report} {
    set file [open $report]
    set section ""
    set pins {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> section]} continue
        if {$section eq "fanout"
            || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)\s*$} $line -> pin limit value]} continue
        if {![regexp {^(\S+)/([^/\s]+)$} $pin -> name term]} {
            close $file
            error "$report: unread pin $pin"
        }
        set inst [find_instance $name]
        if {$inst eq "NULL"} {
            close $file
            error "$report: no instance for pin $pin"
        }
        set iterm [$inst findITerm $term]
        if {$iterm eq "NULL"} {
            close $file
            error "$report: no pin $term on $name"
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend pins [list $iterm $net $section $value $limit]
    }
    close $file
    return $pins
}

# A buffer beside each signal output of an instance; returns the number inserted
proc buffer_outputs {inst buffer} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [iterm_centre $iterm] x y
        incr ::clock_leaf_count
        insert_buffer -buffer_cell $buffer -net [sta::find_net [[$iterm getNet] getName]] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name closing_output_$::clock_leaf_count -net_name closing_output_$::clock_leaf_count
        puts "closing: closing_output_$::clock_leaf_count ([string map [list $::cell_prefix {}] $buffer])\
            after [$inst getName]"
        incr count
    }
    return $count
}

# The timing pins of a group of group_by_reach and the group's centre: {pins x y members}
proc group_pins_centre {members} {
    set pins {}
    set cx 0.0
    set cy 0.0
    foreach member $members {
        lassign $member iterm x y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
    }
    return [list $pins [expr {$cx / [llength $members]}] [expr {$cy / [llength $members]}] $members]
}

# The loads of a signal net whose driver is already the largest buffer are split into groups. A
# buffer of the same drive beside such a driver only carries the same wire and pins: in run 17's
# third closing round closing_output_212055, a buf_16 behind another buf_16, drove 77 scan-enable
# pins up to 381 um away at 0.95 to 0.98 ns at ss, and the round put a third buf_16 beside it.
# Loads within closing_split_near um of the driver stay on it; the others are grouped, farthest
# first, with every load within closing_split_group um of a group's first load, and each group gets
# a closing_split_buffer at its centre, so that the group's wire hangs on a buffer of its own. A net
# with a port is left to the caller. Returns the number of buffers.
proc split_signal_loads {driver} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set net [$driver getNet]
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    lassign [iterm_centre $driver] dx dy
    set far {}
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr count
        lassign [iterm_centre $iterm] x y
        set distance [expr {hypot($x - $dx, $y - $dy)}]
        if {$distance > $::closing_split_near * $dbu} {
            lappend far [list $distance $iterm $x $y]
        }
    }
    set added 0
    foreach group [group_by_reach $far [expr {$::closing_split_group * $dbu}]] {
        lassign [group_pins_centre [lindex $group 2]] pins cx cy members
        incr ::clock_leaf_count
        set name closing_split_$::clock_leaf_count
        insert_buffer -buffer_cell $::closing_split_buffer -load_pins $pins \
            -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] -buffer_name $name -net_name $name
        puts [format "closing: %s on %s drives %d of its %d loads, centred at %.0f %.0f um" $name \
            [$net getName] [llength $members] $count [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
        incr added
    }
    return $added
}

# Drivers of the nets whose pins a report of slew and load violators lists, read on extracted
# parasitics. repair_design judges slew on its own estimate of the wires, which reads low on a long
# routed net: in run 09 the second closing round's repair found 4 of the 12 pins that the extraction
# showed, and a buf_2 hold buffer on a 1 mm net stayed at 1.174 ns into sign-off. Each driver of a
# listed net that is a standard cell of the kit (no clock net, no macro, no port) is swapped for the
# smallest size of its family with the drive that its worst miss asks for (below), or the largest
# one above it, and one already at its family's largest size gets a buffer, or its loads split when
# it is itself the largest buffer. Returns the number of cells swapped or buffered.
proc upsize_violating_drivers {report} {
    set drivers [dict create]
    set ratios [dict create]
    foreach entry [violating_pins $report] {
        lassign $entry iterm net section value limit
        if {[$net getSigType] eq "CLOCK"} continue
        set ratio [expr {$limit > 0 ? $value / $limit : 2.0}]
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set name [[$candidate getInst] getName]
                dict set drivers $name [$candidate getInst]
                if {![dict exists $ratios $name] || [dict get $ratios $name] < $ratio} {
                    dict set ratios $name $ratio
                }
            }
        }
    }

    set dont_use [cell_list dont_use]
    set sizes [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set master_name [$master getName]
            if {[regexp {^(.+)_([0-9]+)$} $master_name -> family size] && $master_name ni $dont_use
                && [$master getType] eq "CORE"} {
                dict lappend sizes $family $size
            }
        }
    }
    set swapped 0
    set buffered 0
    dict for {name inst} $drivers {
        set master [$inst getMaster]
        set master_name [$master getName]
        # Clock nets are left out above; a clkbuf on a signal net is a repeater like any other (run
        # 10's first round inserted two, and its second round, which skipped every clkbuf master
        # here, left both over the slew limit).
        if {[$master isBlock]} {
            continue
        }
        # A register or latch keeps its size and gets a buffer beside its output: resizing it would
        # route its clock and reset nets again, and with them every register on those nets.
        if {[regexp {__(s?e?df|s?dl|sdlclkp|dlclkp)} $master_name]} {
            incr buffered [buffer_outputs $inst $::closing_output_buffer]
            continue
        }
        if {![regexp {^(.+)_([0-9]+)$} $master_name -> family size] || ![dict exists $sizes $family]} {
            puts "closing: $name ($master_name) left, no sizes of its family"
            continue
        }
        # the drive grows with the miss: at least twice, and 1.5 times the ratio of slew or load
        # to its limit (run 10's trial third round took a clkbuf_1 at 1.88 ns to a clkbuf_2)
        set factor [expr {max(2.0, 1.5 * [dict get $ratios $name])}]
        set choice ""
        foreach candidate [lsort -integer [dict get $sizes $family]] {
            if {$candidate > $size} {
                set choice $candidate
                if {$candidate >= $factor * $size} break
            }
        }
        # A driver at the largest size of its family gets a buffer of that drive beside its
        # output: in run 11 a clkdlybuf4s25_2 hold buffer drove an SRAM address net at 1.10 ns
        # through two rounds, since this step found no larger size and left it.
        if {$choice eq ""} {
            set strength [expr {$factor * $size}]
            set buffer ""
            set buffer_size 0
            foreach candidate [lsort -integer [dict get $sizes ${::cell_prefix}buf]] {
                set buffer ${::cell_prefix}buf_$candidate
                set buffer_size $candidate
                if {$candidate >= $strength} break
            }
            # A buffer no stronger than a buffer driver would only carry the same wire and pins,
            # so such a driver's loads are split instead (split_signal_loads).
            if {$family eq "${::cell_prefix}buf" && $buffer_size <= $size} {
                set split 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        incr split [split_signal_loads $iterm]
                    }
                }
                if {$split > 0} {
                    incr buffered $split
                    continue
                }
                puts "closing: $name ($master_name) has no loads to split, buffered beside"
            }
            incr buffered [buffer_outputs $inst $buffer]
            continue
        }
        replace_cell $name ${family}_$choice
        puts "closing: $name $master_name -> ${family}_$choice"
        incr swapped
    }
    return [expr {$swapped + $buffered}]
}

# Clock nets on which a report of violators lists a pin at or over the given slew (ns) are split
# into branches, since the tree's own buffers are already its largest: in run 09 every pin of
# delaynet_25_clk, a 13-pin branch net across 1.2 mm driven by a clkbuf_16, read 0.97 to 1.00 ns at
# ss, and clkbuf_leaf_2_clk/A stayed at 1.0008 ns into sign-off. Loads within
# clock_split_near um of the driver stay on it; the others are grouped, farthest first, with every
# load within clock_split_group um of a group's first load, and each group gets a clkbuf_16 halfway
# between the driver and the group's centre. Every far branch so gains one buffer and loses half
# its wire, which keeps the branches of the net close to each other in latency. Returns the number
# of buffers.
proc buffer_clock_violators {report slew_limit} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set near [expr {$::clock_split_near * $dbu}]
    set group_reach [expr {$::clock_split_group * $dbu}]
    set nets [dict create]
    foreach entry [violating_pins $report] {
        lassign $entry iterm net section value
        if {[$net getSigType] eq "CLOCK" && $section eq "slew" && $value >= $slew_limit} {
            dict set nets [$net getName] $net
        }
    }
    set added 0
    dict for {net_name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]] > 0} continue
        lassign [iterm_centre $driver] dx dy
        set far {}
        foreach iterm $loads {
            lassign [iterm_centre $iterm] x y
            set distance [expr {hypot($x - $dx, $y - $dy)}]
            if {$distance > $near} {
                lappend far [list $distance $iterm $x $y]
            }
        }
        set groups [group_by_reach $far $group_reach]
        foreach group $groups {
            lassign [group_pins_centre [lindex $group 2]] pins cx cy members
            incr ::clock_leaf_count
            set name clock_repeater_$::clock_leaf_count
            insert_buffer -buffer_cell $::cts_root_buffer -load_pins $pins \
                -location [list [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}]] \
                -buffer_name $name -net_name $name
            puts [format "closing: %s on %s drives %d of its %d loads, centred at %.0f %.0f um" $name \
                $net_name [llength $members] [llength $loads] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
            incr added
        }
    }
    return $added
}

# Routes again the nets of every new, moved or resized cell since the given states, and every net
# of the cells within eco_neighbour_distance of a pin on those nets. A kept wire can cover every
# access point of a pin whose net is routed again, and the router then stops (DRT-1231): on run 06's
# database at flop reset pins behind a changed reset buffer, when only the changed nets were routed
# again. In the first closing round on run 09's ECO database the router also stopped at a flop
# reset pin that was on no changed net, in no zone, and none of whose nets had lost its wires, so
# no choice of nets here prevents every stop: scripts/route_retry.sh runs the stage again with the
# nets around the reported pin stripped.
proc route_changed {before} {
    # cells rewired in place, such as a leaf buffer whose delay cell was removed
    set changed [lsort -unique [concat [changed_cells $before] $::closing_touched]]
    set ::closing_touched {}
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach pin [$net getITerms] {
                dict set touched [$pin getInst] 1
            }
        }
    }
    set nets [destroy_instance_wires [instances_near [dict keys $touched] $::eco_neighbour_distance]]
    puts "closing: [llength $changed] cells new or changed, [dict size $touched] cells on their nets,\
        the wires of $nets nets around them destroyed"
    global_route -end_incremental
    filler_placement [cell_list fill_cells]
    global_connect
    route_detail $::report_dir/$::stage.drc.rpt
}

# Antenna diodes, buffers on clock wires and larger drivers for the extracted slew and load
# violators, and hold repair on a routed database, then the changed cells' nets routed again with
# the other wires kept. Antenna misses that this route leaves are repaired and routed again in
# the same session, since the check needs no extraction, until none is left or
# closing_antenna_passes passes have run: one pass left one net 0.7% over the rule in a trial
# round on run 11's database, on wires that the pass itself had routed.
set closing_touched {}
proc repair_routed_design {{violators ""} {trim 0}} {
    set before [cell_states]
    remove_fill
    global_route -start_incremental
    if {$trim} {
        puts "closing: [trim_port_groups_routed clk {input output}] cells of port clock groups resized or removed"
    }
    capture $::report_dir/$::stage.antenna_pins.txt {check_antennas -verbose} 0
    insert_pin_diodes [antenna_report_pins $::report_dir/$::stage.antenna_pins.txt]
    if {$violators ne ""} {
        puts "closing: [buffer_clock_violators $violators $::closing_clock_slew] clock wires buffered"
        puts "closing: [upsize_violating_drivers $violators] drivers of violating nets upsized or buffered"
    }
    # No repair_design here: with the extraction read from SPEF it judges the nets it changes by
    # wire-load models (EST-0027), and in a trial round on run 09's database a repeater that it
    # inserted drove 82.5 fF at 1.513 ns once routed, after the last check.
    repair_hold
    legalize_changed $before
    route_changed $before
    stage_step "routed again"
    capture $::report_dir/$::stage.antennas.txt {check_antennas}

    set pass 0
    while {[antenna_violations $::report_dir/$::stage.antennas.txt] > 0} {
        if {[incr pass] > $::closing_antenna_passes} {
            puts "closing: antenna misses left after $::closing_antenna_passes repair passes"
            break
        }
        set before [cell_states]
        remove_fill
        global_route -start_incremental
        capture $::report_dir/$::stage.antenna_pins.txt {check_antennas -verbose} 0
        insert_pin_diodes [antenna_report_pins $::report_dir/$::stage.antenna_pins.txt]
        legalize_changed $before
        route_changed $before
        stage_step "antennas repaired and routed again (pass $pass)"
        capture $::report_dir/$::stage.antennas.txt {check_antennas}
    }
}
