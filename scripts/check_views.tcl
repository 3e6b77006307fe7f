# Abstract, netlist and parasitic views read back by OpenROAD and held to the database
set root_dir [file normalize [file dirname [info script]]/..]
source $root_dir/flow/nemesia_ecap/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}
set kit_dir [file normalize $build_dir/../kit]
set check $::env(VIEW_CHECK)

proc fail {message} {
    puts "FAIL views_$::check: $message"
    exit 1
}

proc need {path} {
    if {![file exists $path]} {
        fail "no $path"
    }
}

# Reported lines of a mismatch, at most ten of each kind
proc mismatch {kind items} {
    set shown [lrange [lsort $items] 0 9]
    set more [expr {[llength $items] > 10 ? " and [expr {[llength $items] - 10}] more" : ""}]
    return "[llength $items] $kind: [join $shown {; }]$more"
}

# The net of a driver named in an annotation report, a port or an instance pin
proc driver_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
        fail "unread driver $name in the annotation report"
    }
    set inst [find_instance $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL"} {
        fail "unknown driver $name in the annotation report"
    }
    return [$iterm getNet]
}

switch $check {
    lef {
        set lef $::env(VIEW_LEF)
        set pins_file $::env(VIEW_PINS)
        need $lef
        need $pins_file
        set expected {}
        set file [open $pins_file]
        while {[gets $file line] >= 0} {
            if {[string match "#*" $line]} continue
            # Pin names hold brackets, so lines are split on spaces, never read as Tcl lists.
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] != 8} {
                fail "$pins_file: unread line '$line'"
            }
            dict set expected [join $fields] 1
        }
        close $file

        read_lef $tech_lef
        read_lef $lef
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            fail "$lef holds no macro $design"
        }
        set width [$master getWidth]
        set height [$master getHeight]
        set found {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {$supply} {
                        dict set found [join [list strap $name $layer - {*}$coordinates]] 1
                        continue
                    }
                    set edges {}
                    foreach {edge touches} [list W [expr {[$box xMin] == 0}] E [expr {[$box xMax] == $width}] \
                            S [expr {[$box yMin] == 0}] N [expr {[$box yMax] == $height}]] {
                        if {$touches} {
                            lappend edges $edge
                        }
                    }
                    dict set found [join [list pin $name $layer [join $edges ""] {*}$coordinates]] 1
                }
            }
        }
        set missing {}
        foreach key [dict keys $expected] {
            if {![dict exists $found $key]} {
                lappend missing $key
            }
        }
        set extra {}
        foreach key [dict keys $found] {
            if {![dict exists $expected $key]} {
                lappend extra $key
            }
        }
        set obstructed {}
        foreach box [$master getObstructions] {
            lappend obstructed [[$box getTechLayer] getName]
        }
        set obstructed [lsort -unique $obstructed]
        set problems {}
        if {[llength $missing]} {
            lappend problems [mismatch "database shapes not in the LEF" $missing]
        }
        if {[llength $extra]} {
            lappend problems [mismatch "LEF shapes not in the database" $extra]
        }
        if {$obstructed ne {met1 met2 met3 met4}} {
            lappend problems "obstructions on {$obstructed}, expected met1 to met4"
        }
        if {[llength $problems]} {
            fail "$lef: [join $problems {, }]"
        }
        puts "PASS views_lef: $lef holds the [dict size $expected] pin and strap shapes of the database\
            on their layers and edges, obstructions on met1 to met4"
    }
    netlist {
        set netlist $::env(VIEW_NETLIST)
        need $netlist
        set spefs [expr {[info exists ::env(VIEW_SPEFS)] ? $::env(VIEW_SPEFS) : ""}]
        foreach path [concat $spefs $kit_dir/$sram.lef $kit_dir/$sram.lib] {
            need $path
        }
        read_lef $tech_lef
        read_lef $cell_lef
        read_lef $kit_dir/$sram.lef
        read_liberty $corner_lib(slow)
        read_liberty $kit_dir/$sram.lib
        read_verilog $netlist
        set link_log $build_dir/logs/views.link.txt
        if {[catch {capture $link_log {link_design $design} 0} message]} {
            set file [open $link_log]
            set errors [lsearch -all -inline -regexp [split [read $file] "\n"] {ERROR|not found}]
            close $file
            fail "$netlist does not link: [join [lrange [concat $errors $message] 0 2] {; }]"
        }

        # Every instance statement of the file must have become an instance with a Liberty view.
        set statements 0
        set file [open $netlist]
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell]
                && $cell ne "module"} {
                incr statements
            }
        }
        close $file
        set insts [[ord::get_db_block] getInsts]
        set unmodelled {}
        foreach inst $insts {
            set master [$inst getMaster]
            if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
            if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
                lappend unmodelled [$master getName]
            }
        }
        if {[llength $insts] != $statements} {
            fail "$netlist has $statements instance statements, [llength $insts] instances linked"
        }
        if {[llength $unmodelled]} {
            fail "$netlist: [mismatch "instances without a Liberty view" [lsort -unique $unmodelled]]"
        }
        puts "PASS views_netlist: $netlist links with [llength $insts] instances, each with its LEF view\
            and all but fill and taps with a Liberty view"

        # Parasitics: a driver without annotation is allowed only where its net reaches no load.
        set failed 0
        foreach spef $spefs {
            read_spef -name $spef $spef
            set text [capture $build_dir/logs/views.annotation.txt {
                report_parasitic_annotation -name $spef -report_unannotated
            } 0]
            if {![regexp {Found (\d+) unannotated drivers} $text -> count]
                || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
                fail "$spef: unread annotation report"
            }
            set loaded {}
            set dangling 0
            foreach line [split $text "\n"] {
                set name [string trim $line]
                if {$name eq "" || [string match Found* $name]} continue
                set net [driver_net $name]
                set loads 0
                if {$net ne "NULL"} {
                    foreach iterm [$net getITerms] {
                        incr loads [$iterm isInputSignal]
                    }
                    foreach bterm [$net getBTerms] {
                        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
                    }
                }
                if {$loads} {
                    lappend loaded $name
                } else {
                    incr dangling
                }
            }
            if {$dangling + [llength $loaded] != $count} {
                fail "$spef: $count unannotated drivers reported, [expr {$dangling + [llength $loaded]}] listed"
            }
            if {[llength $loaded] || $partial} {
                set unannotated [mismatch "drivers of loaded nets without parasitics" $loaded]
                puts "FAIL views_spef: $spef leaves $unannotated, $partial partially annotated"
                set failed 1
            } else {
                puts "PASS views_spef: $spef annotates every loaded net of $netlist\
                    ($dangling drivers without a load have none)"
            }
        }
        if {$failed} {
            exit 1
        }
    }
    default {
        fail "unknown check $check"
    }
}
