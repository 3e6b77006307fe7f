# Nemesia-ECAP scan: flop replacement before placement, chains by location after it

# Each flop becomes its scan twin under its own name. SCE and SCD stay open until the chains are
# stitched, because timing-driven placement on a net of ten thousand scan enables is very slow.
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_flop_master [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        set twin [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
        if {$twin eq "NULL"} {
            error "no scan twin for [[$inst getMaster] getName] ($name)"
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
    }
    global_connect
    puts "scan: [llength $flops] flops replaced by their scan twins"
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Eight chains, each in one clock domain, shared out by flop count and cut from a serpentine
# through the core in 60 um bands, so that each chain stays local and the chains of a domain
# differ by a flop or two. A synchronizer's first stage is followed directly by
# its second, so no chain ends on it and its output feeds nothing but that flop.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set strip [expr {round($::scan_strip_height * $dbu)}]

    # units: single flops, or a synchronizer's two stages in order
    set flops [scan_flops]
    set second {}
    set units {}
    foreach inst $flops {
        if {![is_sync_first_stage $inst]} continue
        set next ""
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            error "synchronizer stage [$inst getName] drives no second stage"
        }
        dict set second [$next getName] 1
        lappend units [list $inst $next]
    }
    foreach inst $flops {
        if {![is_sync_first_stage $inst] && ![dict exists $second [$inst getName]]} {
            lappend units [list $inst]
        }
    }

    # domains, negative-edge flops first in their domain
    set domains {}
    foreach unit $units {
        set head [lindex $unit 0]
        lassign [centre $head] x y
        set band [expr {int(($y - [$core yMin]) / $strip)}]
        set along [expr {$band % 2 ? $x : -$x}]
        set edge [expr {[$head findITerm CLK_N] ne "NULL" ? 0 : 1}]
        dict lappend domains [clock_domain $head] [list $edge $band $along $unit]
    }

    # chains per domain by flop count, at least one each
    set total [llength $flops]
    set shares {}
    set assigned 0
    set largest ""
    foreach domain [lsort [dict keys $domains]] {
        set count 0
        foreach entry [dict get $domains $domain] {
            incr count [llength [lindex $entry 3]]
        }
        dict set sizes $domain $count
        dict set shares $domain [expr {max(1, round($::scan_chain_count * double($count) / $total))}]
        incr assigned [dict get $shares $domain]
        if {$largest eq "" || $count > [dict get $sizes $largest]} {
            set largest $domain
        }
    }
    dict incr shares $largest [expr {$::scan_chain_count - $assigned}]

    # each domain's serpentine cut into equal chains, never between a synchronizer's stages
    set chains {}
    foreach domain [lsort [dict keys $domains]] {
        set ordered [dict get $domains $domain]
        foreach index {2 1 0} type {real integer integer} {
            set ordered [lsort -$type -index $index $ordered]
        }
        set members {}
        foreach entry $ordered {
            lappend members {*}[lindex $entry 3]
        }
        set count [dict get $shares $domain]
        set start 0
        for {set index 1} {$index <= $count} {incr index} {
            set stop [expr {round($index * double([llength $members]) / $count)}]
            while {$stop < [llength $members] && [dict exists $second [[lindex $members $stop] getName]]} {
                incr stop
            }
            lappend chains [list $domain [lrange $members $start [expr {$stop - 1}]]]
            set start $stop
        }
    }

    # wiring
    # scan_out is tied low in the RTL. The tie, and any buffer that synthesis put after it, give
    # way to an and2 of test_mode and the chain's last Q, so scan_out stays constant in use.
    set test_mode [[$block findBTerm test_mode] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set gate_master [[ord::get_db] findMaster $::scan_out_gate]
    set file [open $::report_dir/scan_chains.txt w]
    set index 0
    foreach chain $chains {
        lassign $chain domain members
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_enable
            set previous [[$inst findITerm Q] getNet]
        }
        set last [lindex $members end]
        if {[is_sync_first_stage $last]} {
            error "chain $index ends on synchronizer stage [$last getName]"
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        set output [$port getNet]
        set net $output
        set removed {}
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                error "scan_out\[$index\] has no driver"
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {$master in [cell_list tie_cells] && [[$driver getMTerm] getName] eq "LO"} {
                $driver disconnect
                set used 0
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    lappend removed $inst
                }
                break
            }
            if {![string match *buf_* $master] || [passing_input $inst] eq ""} {
                error "scan_out\[$index\] is driven by [$inst getName] ($master), not by a tie cell held low"
            }
            set net [[passing_input $inst] getNet]
            $driver disconnect
            lappend removed $inst
        }
        foreach inst $removed {
            odb::dbInst_destroy $inst
        }
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
        [$gate findITerm A] connect $test_mode
        [$gate findITerm B] connect $previous
        [$gate findITerm X] connect $output
        set pin [lindex [$port getBPins] 0]
        set box [$pin getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED

        puts $file "chain $index domain $domain length [llength $members] scan_in\[$index\] scan_out\[$index\]"
        foreach inst $members {
            puts $file "  [$inst getName]"
        }
        puts "scan: chain $index in $domain, [llength $members] flops, ends on [$last getName]"
        incr index
    }
    close $file
    global_connect
}
