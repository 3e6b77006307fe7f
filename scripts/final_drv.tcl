# Slew, load, fanout and antenna read of the final database and its extraction
set check_name final_drv
source [file dirname [info script]]/final_checks.tcl

set step [setting DRV_STEP read]
set checks {slew capacitance fanout}

switch $step {
    read {
        open_final_scene DRV final_drv

        # A driver without parasitics would be judged on its pin loads alone.
        check_parasitics

        # A case tightens the slew limit on the design (DRV_MAX_TRANSITION) to see pins listed. The
        # table fails every read made so, whatever it lists.
        set limit sdc
        set tightened [setting DRV_MAX_TRANSITION ""]
        if {$tightened ne ""} {
            set_max_transition $tightened [current_design]
            set limit $tightened
        }

        set path $build_dir/logs/final_drv.$scene.violators.txt
        set text [capture $path {
            report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
        } 0]
        set pins [dict create slew {} capacitance {} fanout {}]
        set section ""
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$} $line]} {
                continue
            }
            if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
            if {$section ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin \
                    limit_value value slack]} {
                dict lappend pins $section [list $slack $pin $value $limit_value]
                continue
            }
            fail "$path: unread line '$line'"
        }

        set lines [list "scene $mode [corner_name $corner] $database $spef max_transition $limit"]
        foreach check $checks {
            set listed [lsort -real -index 0 [dict get $pins $check]]
            if {[llength $listed] == 0} {
                lappend lines "$check 0 worst - - - -"
            } else {
                lassign [lindex $listed 0] slack pin value limit_value
                lappend lines "$check [llength $listed] worst $pin $value $limit_value $slack"
            }
        }
        write_result $output $lines
    }
    antennas {
        # The antenna rule does not depend on corner or mode, so one session reads it.
        set output [setting DRV_OUT ""]
        set database $build_dir/final.odb
        if {$output eq ""} {
            fail "DRV_OUT is needed"
        }
        read_database $database $output
        file mkdir $build_dir/logs
        set path $build_dir/logs/final_drv.antennas.txt
        if {[catch {capture $path {check_antennas} 0} message]} {
            fail "check_antennas stopped ($message)"
        }
        set file [open $path]
        set text [read $file]
        close $file
        if {![regexp {ANT-0002\] Found (\d+) net violations} $text -> nets]
                || ![regexp {ANT-0001\] Found (\d+) pin violations} $text -> pins]} {
            fail "$path: no net and pin count from check_antennas"
        }
        write_result $output [list "antennas $database nets $nets pins $pins"]
    }
    table {
        set parts [setting DRV_PARTS ""]
        set output [setting DRV_REPORT $report_dir/final_drv.txt]
        file delete $output
        set table_corners [table_corners]
        set number {-?[0-9]+\.[0-9]+}
        set rows {}
        set sources {}
        foreach mode $modes_all {
            foreach corner $table_corners {
                set path $parts/final_drv.$mode.$corner.txt
                set row {}
                foreach line [split [read_result $path "read of $mode at $corner"] "\n"] {
                    set fields [scene_fields $line $path $mode { max_transition (\S+)}]
                    if {[llength $fields] > 0} {
                        lassign $fields name database spef limit
                        dict set row scene [list $name $limit]
                    } elseif {[regexp "^(slew|capacitance|fanout) (\\d+) worst (?:- - - -|(\\S+) ($number) ($number) ($number))$" \
                            $line -> check count pin value limit_value slack]} {
                        if {($count == 0) != ($pin eq "")} {
                            fail "$path: unread line '$line'"
                        }
                        dict set row $check [list $count $pin $value $limit_value $slack]
                    } else {
                        fail "$path: unread line '$line'"
                    }
                }
                foreach item [concat scene $checks] {
                    if {![dict exists $row $item]} {
                        fail "$path has no $item line"
                    }
                }
                lappend rows [list $mode $corner $row]
            }
        }
        set path $parts/final_drv.antennas.txt
        set text [read_result $path "antenna read"]
        if {![regexp {^antennas (\S+) nets (\d+) pins (\d+)$} $text -> antenna_database antenna_nets antenna_pins]} {
            fail "$path: unread line '$text'"
        }
        if {![info exists database]} {
            fail "no read named its database"
        }

        set failures {}
        set file [open_report $output "Slew, load and fanout"]
        puts $file "pins over a limit of the Liberty views or the mode's SDC, as report_check_types -max_slew"
        puts $file "-max_capacitance -max_fanout -violators lists them, with the worst pin of each check that lists any"
        puts $file ""
        set format "%-6s %-13s %6s %12s %7s"
        puts $file [format $format mode corner slew capacitance fanout]
        set worst_lines {}
        foreach entry $rows {
            lassign $entry mode corner row
            lassign [dict get $row scene] name limit
            set counts {}
            foreach check $checks {
                lassign [dict get $row $check] count pin value limit_value slack
                lappend counts $count
                if {$count > 0} {
                    set worst "$pin $value against $limit_value (slack $slack)"
                    lappend worst_lines "$mode $name $check: $worst"
                    lappend failures "$mode $name: $count pins over the $check limit, worst $worst"
                }
            }
            puts $file [format $format $mode $name {*}$counts]
            if {$limit ne "sdc"} {
                lappend worst_lines "$mode $name read with set_max_transition $limit on the design in place of the SDC's"
                lappend failures "$mode $name: read with set_max_transition $limit on the design"
            }
        }
        if {[llength $worst_lines] > 0} {
            puts $file ""
            puts $file [join $worst_lines "\n"]
        }
        puts $file ""
        puts $file "antennas of $antenna_database by check_antennas: $antenna_nets nets, $antenna_pins pins over the rule"
        if {$antenna_nets > 0 || $antenna_pins > 0} {
            lappend failures "$antenna_nets nets and $antenna_pins pins over the antenna rule"
        }
        puts $file ""
        puts $file [expr {[llength $failures] ? "FAIL: [llength $failures] misses" : "PASS: no pin listed, no antenna net"}]
        close $file
        finish_report $output $failures
    }
    default {
        fail "unknown DRV_STEP $step"
    }
}
