# A timing model read back by OpenSTA: every signal port of the block has an arc or a check
set root_dir [file normalize [file dirname [info script]]/..]
source $root_dir/flow/nemesia_ecap/setup.tcl
set library $::env(VIEW_LIBERTY)
set top $::env(VIEW_TOP)
set mode $::env(VIEW_MODE)

proc fail {message} {
    puts "FAIL views_liberty: $message"
    exit 1
}

# Ports that a mode leaves untimed: the constant outputs and unread inputs that sign-off allows,
# scan_en and test_mode, which both modes hold by case analysis, and in func the scan ports, held
# low or constant behind test_mode.
set untimed(both) {hreadyout hresp hrdata[27] hrdata[28] hrdata[29] hrdata[31] htrans[0]
    hwdata[12] hwdata[13] hwdata[14] hwdata[15] hwdata[26] hwdata[27] hwdata[28] hwdata[29]
    hwdata[30] hwdata[31]}
set untimed(func) {scan_en test_mode scan_in* scan_out*}
set untimed(shift) {scan_en test_mode}
if {![info exists untimed($mode)]} {
    fail "unknown mode $mode"
}

foreach path [list $library $top] {
    if {![file exists $path]} {
        fail "no $path"
    }
}
if {[catch {read_liberty $library} message]} {
    fail "$library does not read: $message"
}
if {[catch {
    read_verilog $top
    link_design ${design}_model_top
} message]} {
    fail "$top does not link against $library: $message"
}
if {[llength [get_lib_cells */$design]] != 1} {
    fail "$library holds no single cell $design"
}

set missing {}
set timed 0
set exempt 0
set clock_problems {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [get_pins block/$name]
    if {$pin eq ""} {
        lappend missing $name
        continue
    }
    # Wire edges to the top ports are no arcs of the model.
    set arcs 0
    foreach edge [concat [get_timing_edges -from $pin] [get_timing_edges -to $pin]] {
        if {[string match block/* [get_full_name [get_property $edge from_pin]]]
            && [string match block/* [get_full_name [get_property $edge to_pin]]]} {
            incr arcs
        }
    }
    if {$arcs} {
        incr timed
    } else {
        set allowed 0
        foreach pattern [concat $untimed(both) $untimed($mode)] {
            # Brackets in these names are bus indices, never glob classes.
            if {$pattern eq $name || ([string index $pattern end] eq "*"
                    && [string equal -length [expr {[string length $pattern] - 1}] $pattern $name])} {
                set allowed 1
            }
        }
        if {$allowed} {
            incr exempt
        } else {
            lappend missing $name
        }
    }
    set is_clock [get_property $pin is_clock]
    if {($name in $clocks) != $is_clock} {
        lappend clock_problems "$name [expr {$is_clock ? "is" : "is not"}] a clock"
    }
}
set problems $clock_problems
if {[llength $missing]} {
    set shown [lrange [lsort -dictionary $missing] 0 9]
    lappend problems "[llength $missing] signal ports without an arc or check ([join $shown {, }])"
}
if {[llength $problems]} {
    fail "$library: [join $problems {; }]"
}
puts "PASS views_liberty: $library times $timed signal ports, $exempt untimed in $mode as allowed,\
    clock pins {$clocks}"
