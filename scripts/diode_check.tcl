# Antenna diodes of the final and the global-route database
set check_name diodes
source [file dirname [info script]]/final_checks.tcl

set step [setting DIODE_STEP count]

switch $step {
    count {
        set database [setting DIODE_DB ""]
        set output [setting DIODE_OUT ""]
        if {$database eq "" || $output eq ""} {
            fail "DIODE_DB and DIODE_OUT are needed"
        }
        read_database $database $output
        set block [ord::get_db_block]
        if {$block eq "NULL"} {
            fail "$database holds no block"
        }

        # A diode belongs to the net on its DIODE pin. Diodes of any other master would go uncounted,
        # so one fails the count.
        set total 0
        set unconnected 0
        set nets {}
        set others {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {$master ne $diode_cell} {
                if {[string match -nocase *diode* $master]} {
                    dict incr others $master
                }
                continue
            }
            incr total
            set iterm [$inst findITerm DIODE]
            if {$iterm eq "NULL"} {
                fail "$master has no DIODE pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                incr unconnected
            } else {
                dict incr nets [$net getName]
            }
        }
        if {[dict size $others] > 0} {
            fail "$database holds diodes of other masters than $diode_cell: $others"
        }
        set most 0
        set worst -
        dict for {name number} $nets {
            if {$number > $most} {
                set most $number
                set worst $name
            }
        }
        write_result $output [list "database [file normalize $database] diodes $total nets [dict size $nets] unconnected $unconnected most $most net $worst"]
    }
    table {
        set parts [setting DIODE_PARTS ""]
        set output [setting DIODE_REPORT $report_dir/diodes.txt]
        file delete $output
        foreach name {target_diodes target_diodes_per_net} {
            if {![info exists $name]} {
                fail "no setting $name in flow/nemesia_ecap/setup.tcl"
            }
        }
        set rows {}
        foreach database {final groute} {
            set path $parts/diodes.$database.txt
            set text [read_result $path "count of the $database database"]
            if {![regexp {^database (\S+) diodes (\d+) nets (\d+) unconnected (\d+) most (\d+) net (\S+)$} $text -> \
                    source total nets unconnected most worst]} {
                fail "$path: unread line '$text'"
            }
            if {($most == 0) != ($worst eq "-") || $most > $total || $nets > $total} {
                fail "$path: inconsistent count '$text'"
            }
            dict set rows $database [list $source $total $nets $unconnected $most $worst]
        }

        lassign [dict get $rows final] source total nets unconnected most worst
        set verdicts {}
        set failures {}
        judge diodes "<= $target_diodes" $total [expr {$total <= $target_diodes}]
        judge "most on one net" "<= $target_diodes_per_net" "$most ($worst)" [expr {$most <= $target_diodes_per_net}]

        set file [open $output w]
        puts $file "Antenna diodes ($diode_cell), each on the net of its DIODE pin"
        puts $file ""
        set format "%-8s %7s %6s %12s %16s  %s"
        puts $file [format $format database diodes nets unconnected "most on one net" file]
        dict for {database row} $rows {
            lassign $row source total nets unconnected most worst
            puts $file [format $format $database $total $nets $unconnected "$most ($worst)" $source]
        }
        puts $file ""
        write_targets $file "Release targets, final database (the global-route database has none)" \
            "%-16s %-8s %-20s %s"
        close $file
        finish_report $output $failures
    }
    default {
        fail "unknown DIODE_STEP $step"
    }
}
