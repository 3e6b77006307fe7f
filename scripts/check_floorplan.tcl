# Holds a placed Nemesia-ECAP database to the floorplan and scan targets of the flow settings
set root_dir [file normalize [file dirname [info script]]/..]
source $root_dir/flow/nemesia_ecap/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/synth.v"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
puts "checking $database against $flow_dir/setup.tcl"

proc verdict {name problems detail} {
    if {[llength $problems] == 0} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail; [llength $problems] found"
        foreach problem [lrange $problems 0 19] {
            puts "     $problem"
        }
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# outline
set problems {}
foreach {name box fixed} [list die $die $die_outline core $core $core_outline] {
    set built [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}]
    foreach edge $built target $fixed {
        if {round($edge * $dbu) != round($target * $dbu)} {
            lappend problems [format "%s is (%.2f %.2f %.2f %.2f), fixed at (%s)" $name {*}$built $fixed]
            break
        }
    }
}
verdict outline $problems "die ($die_outline) and core ($core_outline) um as fixed at RTL freeze"

set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
set tolerance 0.005
verdict aspect [expr {abs($ratio - $aspect_ratio) > $tolerance * $aspect_ratio ? [list "die $width x $height um"] : {}}] \
    [format "die %.2f x %.2f um, %.4f:1 (target %.1f:1 within %.1f%%)" $width $height $ratio $aspect_ratio [expr {100 * $tolerance}]]

# utilization
# Standard cells of the scan-inserted netlist, before taps, clock tree and repair, are the
# synthesized netlist with every flop at its scan twin's area, taken on the fixed core. A netlist
# that fails here needs a new outline.
lassign [netlist_area [netlist_master_counts $netlist]] cell_area macro_area
lassign $core_outline core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set measured [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($measured - $utilization) > $utilization_tolerance ? [list [format "%.2f%%" [expr {100 * $measured}]]] : {}}] \
    [format "%.2f%% of the fixed core (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.0f%% within %.1f points)" \
        [expr {100 * $measured}] $cell_area $macro_area $core_area [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]

# macros
set roles [sram_roles]
verdict macro_legality [macro_placement_errors] "fixed, inside the core, on the manufacturing grid, x on the site grid, no overlap"

set problems {}
dict for {role inst} $roles {
    set top [um [[$inst getBBox] yMax]]
    set error [expr {fmod($top - $macro_top_offset, $macro_top_pitch)}]
    set error [expr {$error > $macro_top_pitch / 2 ? $error - $macro_top_pitch : $error}]
    if {abs($error) > $macro_top_tolerance + 1e-6} {
        lappend problems [format "%s top edge %.2f um is %.2f um off the grid" $role $top $error]
    }
}
verdict macro_top_edges $problems "top edges $macro_top_offset um above a multiple of $macro_top_pitch um within $macro_top_tolerance um"

set problems {}
set expected {dl0 R0 dl1 R0 dl2 R0 dl3 R0 dl4 MX dl5 MX dl6 MX dl7 MX rb0 R0 rb1 MX}
dict for {role orient} $expected {
    set inst [dict get $roles $role]
    if {[$inst getOrient] ne $orient} {
        lappend problems "$role [$inst getName] is [$inst getOrient], expected $orient"
    }
}
foreach column {0 1 2 3} {
    set north [[dict get $roles dl$column] getBBox]
    set south [[dict get $roles dl[expr {$column + 4}]] getBBox]
    if {[$north yMin] <= [$south yMax]} {
        lappend problems "dl$column is not above dl[expr {$column + 4}]"
    }
    if {$column > 0} {
        foreach row [list $column [expr {$column + 4}]] {
            set gap [um [expr {[[[dict get $roles dl$row] getBBox] xMin] - [[[dict get $roles dl[expr {$row - 1}]] getBBox] xMax]}]]
            if {abs($gap - $macro_spacing) > 1.0} {
                lappend problems [format "dl%d is %.2f um from its west neighbour" $row $gap]
            }
        }
    }
}
if {[[[dict get $roles rb0] getBBox] yMin] <= [[[dict get $roles rb1] getBBox] yMax]} {
    lappend problems "rb0 is not above rb1"
}
verdict macro_orientation $problems "north row R0, south row MX, rb0 R0 above rb1 MX, $macro_spacing um apart in a row"

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set problems {}
set macros [sram_insts]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
            [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            lappend problems "[$inst getName] within the halo of [$macro getName]"
        }
    }
}
verdict keep_outs $problems "no standard cell within $macro_halo um of an SRAM"

# pins
set sides {}
foreach pattern {adc_data* adc_ovr* clk rst_n} {
    lappend sides $pattern west
}
foreach pattern {trig_*} {
    lappend sides $pattern north
}
foreach pattern {rec_* hclk hresetn hsel haddr* htrans* hwrite hsize* hready hwdata* hreadyout hresp hrdata* scan_* test_mode} {
    lappend sides $pattern east
}
set problems {}
set pin_y {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ni $supply_layers} {
                    lappend problems "$name has a pin on $layer"
                }
                continue
            }
            set edge ""
            if {[$box xMin] == [$die xMin]} { set edge west }
            if {[$box xMax] == [$die xMax]} { set edge east }
            if {[$box yMax] == [$die yMax]} { set edge north }
            if {[$box yMin] == [$die yMin]} { set edge south }
            set wanted ""
            foreach {pattern side} $sides {
                if {$wanted eq "" && [string match $pattern $name]} {
                    set wanted $side
                }
            }
            if {$edge ne $wanted} {
                lappend problems "$name is on the [expr {$edge eq "" ? "inside" : $edge}] edge, expected $wanted"
            }
            if {$layer ni [list $pin_layer_vertical $pin_layer_horizontal]} {
                lappend problems "$name is on $layer"
            }
            dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend problems "$name has no pin"
    }
}
for {set channel 0} {$channel < 8} {incr channel} {
    set total 0
    for {set bit 0} {$bit < 14} {incr bit} {
        set total [expr {$total + [dict get $pin_y "adc_data\[[expr {14 * $channel + $bit}]\]"]}]
    }
    lappend channel_y [expr {$total / 14}]
}
if {$channel_y ne [lsort -real -decreasing $channel_y]} {
    lappend problems "ADC groups are not in channel order from the top"
}
set test_top 0
set other_bottom [$die yMax]
dict for {name y} $pin_y {
    if {[string match scan_* $name] || $name eq "test_mode"} {
        set test_top [expr {max($test_top, $y)}]
    } elseif {[string match rec_* $name] || [string match h* $name]} {
        set other_bottom [expr {min($other_bottom, $y)}]
    }
}
if {$test_top >= $other_bottom} {
    lappend problems "test ports are not at the south end of the east edge"
}
verdict pins $problems "ADC, clk and rst_n west in channel order, trig_* north, rec_*, AHB-Lite and test east with test at the south end, none south, signals on $pin_layer_vertical and $pin_layer_horizontal, supplies on $supply_layers"

# routing layers
set problems {}
regexp {met(\d)$} $signal_layers -> top
if {$top > 4} {
    lappend problems "signal layers $signal_layers reach above met4"
}
regexp {met(\d)$} $clock_layers -> top
if {$top > 4} {
    lappend problems "clock layers $clock_layers reach above met4"
}
foreach layer $supply_layers {
    if {$layer ni {met4 met5}} {
        lappend problems "supply layer $layer"
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                # Via stacks keep their landing pads on met2 and met3 as fill.
                if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni [concat met1 $supply_layers]} {
                    lappend problems "[$net getName] has a strap on $layer"
                    break
                }
            }
        }
    }
}
verdict routing_layers $problems "flow settings: signals $signal_layers, clocks $clock_layers, supplies on met1 rails and $supply_layers"

# met5 straps across the south joint
# The twin abuts the south edge in MX, so a strap h above the edge faces its twin's copy 2h away.
# One chip grid meets the straps of both blocks only if 2h is a whole number of pitches for the
# lowest strap of each net, which also keeps VDD and VSS on the same tracks of that grid in both.
proc off_grid {value pitch} {
    set remainder [expr {fmod($value, $pitch)}]
    if {$remainder < 0} {
        set remainder [expr {$remainder + $pitch}]
    }
    return [expr {min($remainder, $pitch - $remainder)}]
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set problems {}
set lowest {}
set pitches {}
foreach net_name {VSS VDD} {
    set heights {}
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] <= [$box getDY]} continue
                dict set heights [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}] 1
            }
        }
    }
    set heights [lsort -real [dict keys $heights]]
    if {[llength $heights] < 2} {
        lappend problems "$net_name has [llength $heights] met5 straps, too few for a pitch"
        continue
    }

    set pitch [$die dy]
    foreach below [lrange $heights 0 end-1] above [lrange $heights 1 end] {
        set pitch [expr {min($pitch, $above - $below)}]
    }
    set base [lindex $heights 0]
    foreach height $heights {
        if {[off_grid [expr {$height - $base}] $pitch] > $grid} {
            lappend problems [format "%s strap at %.3f um is off its own %.3f um pitch" $net_name [um $height] [um $pitch]]
        }
    }
    set joint [expr {2 * $base}]
    if {[off_grid $joint $pitch] > $grid} {
        lappend problems [format "%s straps %.3f um apart across the joint, %.3f pitches" \
            $net_name [um $joint] [expr {$joint / $pitch}]]
    }
    dict set lowest $net_name $base
    dict set pitches $net_name $pitch
    puts [format "     %s: %d straps from %.3f to %.3f um above the south edge, pitch %.3f um,\
        %.3f um to the twin's lowest (%.2f pitches)" $net_name [llength $heights] [um $base] \
        [um [lindex $heights end]] [um $pitch] [um $joint] [expr {$joint / $pitch}]]
}

if {[dict size $lowest] == 2} {
    set pitch [dict get $pitches VSS]
    if {abs([dict get $pitches VDD] - $pitch) > $grid} {
        lappend problems [format "VDD pitch %.3f um, VSS pitch %.3f um" [um [dict get $pitches VDD]] [um $pitch]]
    }
    set detail [format "lowest VSS strap %.2f um and VDD strap %.2f um above the south edge, %.2f and %.2f um to\
        the twin's across the joint, pitch %.2f um, within %.3f um" [um [dict get $lowest VSS]] [um [dict get $lowest VDD]] \
        [um [expr {2 * [dict get $lowest VSS]}]] [um [expr {2 * [dict get $lowest VDD]}]] [um $pitch] [um $grid]]
} else {
    set detail "met5 straps of VDD and VSS on one grid with the MX twin at the south edge"
}
verdict met5_joint $problems $detail

# scan
set problems {}
set scan_enable [[$block findBTerm scan_en] getNet]
set chained {}
set lengths {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    set domains {}
    set end ""
    while {1} {
        set next {}
        set output ""
        foreach load [net_loads $net] {
            set pin [[$load getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend next [$load getInst]
            } elseif {[[[$load getInst] getMaster] getName] eq $scan_out_gate} {
                set output [$load getInst]
            }
        }
        if {[llength $next] > 1} {
            lappend problems "chain $index forks after [llength $members] flops"
            break
        }
        if {[llength $next] == 0} {
            set end $output
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $chained [$inst getName]]} {
            lappend problems "chain $index reaches [$inst getName] a second time"
            break
        }
        dict set chained [$inst getName] $index
        lappend members $inst
        dict set domains [clock_domain $inst] 1
        if {[driving_port [$inst findITerm SCE]] ne "scan_en"} {
            lappend problems "[$inst getName] takes SCE from [driving_port [$inst findITerm SCE]]"
        }
        set net [[$inst findITerm Q] getNet]
    }
    set domain [join [dict keys $domains] +]
    if {[dict size $domains] != 1} {
        lappend problems "chain $index spans clock domains $domain"
    }
    if {[llength $members] == 0} {
        lappend problems "chain $index is empty"
        continue
    }
    set last [lindex $members end]
    if {[is_sync_first_stage $last]} {
        lappend problems "chain $index ends on synchronizer stage [$last getName]"
    }
    set port ""
    if {$end ne ""} {
        set net [[output_iterm $end] getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL" && $net ne ""} {incr depth} {
            if {[llength [$net getBTerms]] > 0} {
                set port [[lindex [$net getBTerms] 0] getName]
                break
            }
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [passing_input [$iterm getInst]] ne ""} {
                    set next [[output_iterm [$iterm getInst]] getNet]
                }
            }
            set net $next
        }
    }
    if {$end eq "" || [driving_port [$end findITerm A]] ne "test_mode" || $port ne "scan_out\[$index\]"} {
        lappend problems "chain $index does not end in the test_mode gate of scan_out\[$index\]"
    }
    dict lappend lengths $domain [llength $members]
    puts "     chain $index: $domain, [llength $members] flops, ends on [$last getName]"
}
set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_flop_master $master]} {
        lappend problems "[$inst getName] is not a scan flop"
    } elseif {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        incr gates
        if {[driving_port [$inst findITerm SCE]] ne "scan_en"} {
            lappend problems "clock gate [$inst getName] takes SCE from [driving_port [$inst findITerm SCE]]"
        }
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        incr flops
        if {![dict exists $chained [$inst getName]]} {
            lappend problems "[$inst getName] is in no chain"
        }
    }
}
dict for {domain counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} {
        lappend problems "chains in $domain are unbalanced: $counts"
    }
}
verdict scan $problems "$scan_chain_count chains over $flops scan flops, scan_en on every scan enable and on $gates clock gates, each chain in one clock domain, balanced per domain ([join [lmap {domain counts} $lengths {string cat $domain " " $counts}] {; }]), none ending on a synchronizer's first stage"

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
