# Each stage's setup slack less its margin, against the routed and extracted slack
set root_dir [file normalize [file dirname [info script]]/..]
set reports [expr {[info exists ::env(MARGIN_REPORTS)] ? $::env(MARGIN_REPORTS) : "$root_dir/build/nemesia_ecap/reports"}]
set final [expr {[info exists ::env(MARGIN_FINAL)] ? $::env(MARGIN_FINAL) : "$reports/final.timing.txt"}]
set table [expr {[info exists ::env(MARGIN_TABLE)] ? $::env(MARGIN_TABLE) : "$root_dir/flow/nemesia_ecap/stage_margins.tcl"}]
set output [expr {[info exists ::env(MARGIN_OUT)] ? $::env(MARGIN_OUT) : "$reports/stage_margins.txt"}]
set stages {synth place cts}
set clocks {clk hclk}
set scene func_slow
set limit_ns 0.3
set figure stage_margin_error_ns

proc fail {message} {
    puts "FAIL $::figure: $message"
    exit 1
}

# Worst setup slack of each clock in one scene, from a report in the flow's timing format. A group
# that the scene lacks reads "none", which counts as a missing row here.
proc read_slacks {path} {
    if {![file exists $path]} {
        fail "no report $path"
    }
    set file [open $path]
    set number 0
    set slacks {}
    while {[gets $file line] >= 0} {
        incr number
        if {[string trim $line] eq ""} continue
        if {[regexp {^scene\s+group\s+check\s+wns_ns\s+tns_ns\s+violations\s*$} $line]} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+([0-9]+)\s*$} $line -> scene group check wns]
            || !([string is double -strict $wns] || $wns eq "none")} {
            close $file
            fail "$path:$number: unreadable line '$line'"
        }
        if {$scene ne $::scene || $check ne "setup" || $group ni $::clocks} continue
        if {[dict exists $slacks $group]} {
            close $file
            fail "$path:$number: a second $scene $group setup row"
        }
        dict set slacks $group $wns
    }
    close $file
    foreach clock $::clocks {
        if {![dict exists $slacks $clock] || ![string is double -strict [dict get $slacks $clock]]} {
            fail "$path has no $::scene $clock setup slack"
        }
    }
    return $slacks
}

if {![file exists $table]} {
    fail "no margin table $table"
}
if {[catch {source $table} message]} {
    fail "$table: $message"
}
if {![info exists stage_margins]} {
    fail "$table sets no stage_margins"
}
set routed [read_slacks $final]

set lines {}
lappend lines "Setup slack at $scene by stage, less the stage's margin from $table, against $final"
lappend lines ""
lappend lines [format "%-6s %-5s %9s %9s %12s %9s %9s" stage clock wns_ns margin_ns predicted_ns routed_ns diff_ns]
set failures {}
foreach stage $stages {
    set slacks [read_slacks $reports/$stage.timing.txt]
    foreach clock $clocks {
        if {![dict exists $stage_margins $stage $clock]
            || ![string is double -strict [dict get $stage_margins $stage $clock]]} {
            fail "$table has no margin for $stage $clock"
        }
        set margin [dict get $stage_margins $stage $clock]
        set wns [dict get $slacks $clock]
        set predicted [expr {$wns - $margin}]
        set difference [expr {$predicted - [dict get $routed $clock]}]
        lappend lines [format "%-6s %-5s %9.3f %9.3f %12.3f %9.3f %+9.3f" $stage $clock $wns $margin $predicted \
            [dict get $routed $clock] $difference]
        if {abs($difference) > $limit_ns} {
            lappend failures [format "%s %s %+.3f ns" $stage $clock $difference]
        }
    }
}
lappend lines ""
if {[llength $failures] == 0} {
    lappend lines [format "PASS %s: every stage and clock within %.1f ns" $figure $limit_ns]
} else {
    foreach failure $failures {
        lappend lines [format "FAIL %s: %s (limit %.1f ns)" $figure $failure $limit_ns]
    }
}
file mkdir [file dirname $output]
set file [open $output w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $failures] > 0} {
    fail "[llength $failures] of [expr {[llength $stages] * [llength $clocks]}] beyond $limit_ns ns (report $output)"
}
