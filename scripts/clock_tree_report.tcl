# Clock insertion delay, spread, skew and hold buffers of the final database
set root_dir [file normalize [file dirname [info script]]/..]
source $root_dir/flow/nemesia_ecap/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}

proc fail {message} {
    puts "FAIL clock_tree: $message"
    exit 1
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc corner_name {corner} {
    if {![regexp {__(\w+)\.lib$} $::corner_lib($corner) -> name]} {
        fail "no corner name in $::corner_lib($corner)"
    }
    return $name
}

set step [setting CLOCK_STEP measure]
set modes_all {func shift}

switch $step {
    measure {
        # One corner and one mode a session: with several corners loaded, latencies can mix them.
        set corner [setting CLOCK_CORNER ""]
        set mode [setting CLOCK_MODE ""]
        set output [setting CLOCK_OUT ""]
        if {$corner ni $report_corners || $mode ni $modes_all || $output eq ""} {
            fail "CLOCK_CORNER (one of $report_corners), CLOCK_MODE (func or shift) and CLOCK_OUT are needed"
        }
        set kit_dir [file normalize [setting CLOCK_KIT $root_dir/build/kit]]
        set sram_lef $kit_dir/$sram.lef
        set sram_lib $kit_dir/$sram.lib
        set database $build_dir/final.odb
        set spef $build_dir/final.$corner.spef
        foreach path [list $database $spef $sram_lef $sram_lib $sdc($mode)] {
            if {![file isfile $path]} {
                fail "no $path"
            }
        }
        file delete $output
        file mkdir $build_dir/logs

        # database, parasitics and constraints, as the final timing check reads them
        set corners [list $corner]
        set scene_spef($corner) $spef
        set scene ${mode}_$corner
        if {[catch {open_stage clock_report final $mode} message]} {
            fail "reading $database, $spef and the $mode SDC stopped ($message)"
        }
        set_propagated_clock [all_clocks]
        set ::clock_tree_built 1
        sta::set_cmd_scene [sta::find_scene $scene]
        read_mode_sdc $mode
        if {[llength $sdc_unmatched] > 0} {
            fail "SDC names that match nothing: [join $sdc_unmatched {; }]"
        }
        sta::worst_slack_cmd max
        sta::worst_slack_cmd min

        # Every net of the clock network must carry extracted parasitics, which a cut or foreign
        # SPEF leaves out.
        set text [capture $build_dir/logs/clock_report.$scene.annotation.txt {
            report_parasitic_annotation -report_unannotated
        } 0]
        if {![regexp {Found (\d+) unannotated drivers} $text]} {
            fail "unread parasitic annotation report of $spef"
        }
        set missing {}
        foreach line [split $text "\n"] {
            set name [string trim $line]
            if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers} $name]} continue
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                fail "unread pin '$name' in the parasitic annotation report"
            }
            if {![sta::is_clock $pin]} continue
            # The tree's dummy loads (clkload) drive nothing, so they have no parasitics to miss.
            set edges [[lindex [$pin vertices] 0] out_edge_iterator]
            set drives [$edges has_next]
            $edges finish
            if {$drives} {
                lappend missing $name
            }
        }
        if {[llength $missing] > 0} {
            fail "[llength $missing] clock drivers without parasitics in $spef, first [lindex $missing 0]"
        }

        # insertion delay at each register and SRAM clock pin
        set block [ord::get_db_block]
        set rows {}
        set lines [list "scene $mode [corner_name $corner] $database $spef"]
        foreach clock $clocks {
            set register_times {}
            set macro_times {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set name [get_full_name $pin]
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL"} {
                    fail "no instance in the database for $name"
                }
                if {[$inst findITerm GCLK] ne "NULL"} continue
                set vertex [lindex [$pin vertices] 0]
                set times {}
                foreach side {min max} {
                    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
                    if {$path eq "NULL"} break
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> from mark]} {
                        fail "unread path tag at $name: [$path tag]"
                    }
                    if {$from ne $clock} break
                    if {$mark ne "^"} {
                        fail "$name takes an inverted $clock"
                    }
                    lappend times [sta::time_sta_ui [$path arrival]]
                }
                # A pin that the clock does not reach, such as a tied SRAM port, is no sink.
                if {[llength $times] != 2} continue
                set latency [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
                if {[[$inst getMaster] isBlock]} {
                    lappend macro_times $latency
                } else {
                    lappend register_times $latency
                }
            }
            if {[llength $register_times] + [llength $macro_times] == 0} {
                fail "$clock has no sinks in $scene"
            }
            set row "clock $clock registers [llength $register_times] macros [llength $macro_times]"
            foreach {label values} [list register $register_times macro $macro_times] {
                if {[llength $values] > 0} {
                    append row [format " %s_min %.3f %s_max %.3f" $label [tcl::mathfunc::min {*}$values] \
                        $label [tcl::mathfunc::max {*}$values]]
                } else {
                    append row " ${label}_min - ${label}_max -"
                }
            }
            set all [concat $register_times $macro_times]
            set low [tcl::mathfunc::min {*}$all]
            set high [tcl::mathfunc::max {*}$all]
            append row [format " mean %.3f spread %.3f" [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
                [expr {$high - $low}]]
            dict set rows $clock $row
        }

        # worst skew as report_clock_skew gives it, setup and hold
        # Its -clocks option fails in this OpenSTA version, so every clock of the scene is read.
        set skews {}
        foreach check {setup hold} {
            set text [capture $build_dir/logs/clock_report.$scene.$check.skew.txt {
                report_clock_skew -scenes $scene -$check -digits 3
            } 0]
            set clock ""
            foreach line [split $text "\n"] {
                if {[regexp {^Clock (\S+)\s*$} $line -> clock]} continue
                if {[regexp "^\\s*(-?\[0-9.\]+) $check skew\\s*$" $line -> skew] && $clock ne ""} {
                    dict set skews $clock $check $skew
                }
            }
            foreach clock $clocks {
                if {![dict exists $skews $clock $check]} {
                    fail "no $check skew of $clock in report_clock_skew for $scene"
                }
                dict set rows $clock "[dict get $rows $clock] ${check}_skew [dict get $skews $clock $check]"
            }
        }
        foreach clock $clocks {
            lappend lines [dict get $rows $clock]
        }

        # hold buffers, which repair_timing names hold<N>
        set hold_masters [cell_list hold_cells]
        set count 0
        set masters {}
        foreach inst [$block getInsts] {
            if {[regexp {^hold\d+$} [$inst getName]]} {
                incr count
                dict incr masters [[$inst getMaster] getName]
            }
        }
        set foreign 0
        dict for {master number} $masters {
            if {$master ni $hold_masters} {
                incr foreign $number
            }
        }
        lappend lines "hold_buffers $count outside_list $foreign masters [join $masters { }]"

        set file [open $output.part w]
        puts $file [join $lines "\n"]
        close $file
        file rename -force $output.part $output
        puts [join $lines "\n"]
    }
    table {
        # The table of every clock, corner and mode from the sessions' results
        set parts [setting CLOCK_PARTS ""]
        set output [setting CLOCK_REPORT $report_dir/clock_tree.txt]
        file delete $output
        set number {-?[0-9]+\.[0-9]{3}}
        set optional "(?:$number|-)"
        set table {}
        set hold ""
        set sources {}
        set table_corners {slow typical fast}
        if {[lsort $table_corners] ne [lsort $report_corners]} {
            fail "the table lists $table_corners, the flow reports at $report_corners"
        }
        foreach mode $modes_all {
            foreach corner $table_corners {
                set path $parts/clock_tree.$mode.$corner.txt
                if {![file isfile $path]} {
                    fail "no result for $mode at $corner ($path)"
                }
                set file [open $path]
                set lines [split [string trim [read $file]] "\n"]
                close $file
                set seen {}
                foreach line $lines {
                    if {[regexp {^scene (\S+) (\S+) (\S+) (\S+)$} $line -> line_mode name database spef]} {
                        if {$line_mode ne $mode} {
                            fail "$path holds mode $line_mode"
                        }
                        set corner_names($corner) $name
                        dict set sources [file tail $spef] $name
                        lappend seen scene
                    } elseif {[regexp "^clock (\\S+) registers (\\d+) macros (\\d+) register_min ($optional) register_max ($optional) macro_min ($optional) macro_max ($optional) mean ($number) spread ($number) setup_skew ($number) hold_skew ($number)$" \
                            $line -> clock registers macros register_min register_max macro_min macro_max mean spread setup hold_skew]} {
                        if {$registers + $macros == 0} {
                            fail "$path: $clock has no sinks"
                        }
                        lappend table [list $clock $mode $corner_names($corner) $registers $macros $register_min \
                            $register_max $macro_min $macro_max $mean $spread $setup $hold_skew]
                        lappend seen $clock
                    } elseif {[regexp {^hold_buffers (\d+) outside_list (\d+) masters ((?:\S+ \d+ ?)*)$} $line -> count foreign masters]} {
                        set found "$count $foreign [string trim $masters]"
                        if {$hold ne "" && $hold ne $found} {
                            fail "$path: hold buffers $found, another session counted $hold"
                        }
                        set hold $found
                        lappend seen hold_buffers
                    } else {
                        fail "$path: unread line '$line'"
                    }
                }
                foreach item [concat scene $clocks hold_buffers] {
                    if {$item ni $seen} {
                        fail "$path has no $item line"
                    }
                }
            }
        }
        if {![info exists database]} {
            fail "no session named its database"
        }

        set file [open $output w]
        puts $file "Clock tree of $database, one openroad session for each corner and mode"
        puts $file "parasitics: [join [lmap {spef name} $sources {expr {"$spef ($name)"}}] {, }]"
        puts $file "insertion delay: midpoint of the early and late arrival of the rising clock edge at each"
        puts $file "register and SRAM clock pin, so that the SDC's equal early and late derates cancel (ns)"
        puts $file "mean and spread: over every sink, registers and SRAMs together; spread is latest minus earliest (ns)"
        puts $file "skew: worst of report_clock_skew, setup and hold, uncertainty and CRPR included; hold skew is"
        puts $file "source minus target latency, as the command prints it (ns)"
        puts $file ""
        set format "%-5s %-6s %-13s %9s %5s %8s %8s %8s %8s %7s %7s %10s %9s"
        puts $file [format $format clock mode corner registers srams reg_min reg_max sram_min sram_max mean spread \
            setup_skew hold_skew]
        foreach clock $clocks {
            foreach row $table {
                if {[lindex $row 0] eq $clock} {
                    puts $file [format $format {*}$row]
                }
            }
        }
        lassign $hold count foreign
        set masters [lrange $hold 2 end]
        puts $file ""
        puts $file [format "hold buffers: %d instances named hold<N> (%s), %d of them on a master outside flow/cells/hold_cells.txt" \
            $count [join [lmap {master number} $masters {expr {"$number $master"}}] {, }] $foreign]
        close $file
        puts [exec cat $output]
    }
    default {
        fail "unknown CLOCK_STEP $step"
    }
}
