# The release of hresetn at the hclk flops that it clears: in each mode, every such reset pin must
# end a recovery path and a removal path from hresetn, timed against the AHB-Lite budget that the
# constraints give the port. The clk side's copy of the hclk running flag
# (u_cfg_cdc.u_hclk_up_sync) takes the release at any alignment, so its pins are listed apart and
# need no removal check. The synthesized netlist is read, since the check is of the constraints.
# RESET_SDC_FUNC and RESET_SDC_SHIFT read other constraint files (tests/cases).
source [file dirname [info script]]/../flow/nemesia_ecap/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}
if {[info exists ::env(RESET_SDC_FUNC)]} {
    set sdc(func) [file normalize $::env(RESET_SDC_FUNC)]
}
if {[info exists ::env(RESET_SDC_SHIFT)]} {
    set sdc(shift) [file normalize $::env(RESET_SDC_SHIFT)]
}
set output [expr {[info exists ::env(RESET_OUT)] ? $::env(RESET_OUT) : "$report_dir/reset_release.txt"}]
set figure reset_release_pins
set port hresetn
set asynchronous_copy {u_cfg_cdc.u_hclk_up_sync.stage*}
# reset and set pins of the kit's flops
set clear_pins {RESET_B SET_B}

proc fail {message} {
    puts "FAIL $::figure: $message"
    exit 1
}

if {![file exists $build_dir/synth.v]} {
    fail "no netlist $build_dir/synth.v"
}
foreach mode {func shift} {
    if {![file exists $sdc($mode)]} {
        fail "no $mode constraints $sdc($mode)"
    }
}
if {[catch {open_stage reset_release "" {func shift}} message]} {
    fail "the netlist or constraints could not be read: $message"
}
if {[llength $::sdc_unmatched] > 0} {
    fail "constraints that match nothing: [join $::sdc_unmatched {; }]"
}

# The reset and set pins that hresetn reaches through buffers and gates, in the netlist as built
set cleared {}
set copy {}
set seen [dict create]
set front [list [get_nets $port]]
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[is_flop_master $master] || [string match ${cell_prefix}*lat* $master]
                || $master eq $sram} {
                if {[lsearch -exact $clear_pins [get_property $load lib_pin_name]] < 0} continue
                if {[string match $asynchronous_copy [get_full_name $cell]]} {
                    lappend copy [get_full_name $load]
                } else {
                    lappend cleared [get_full_name $load]
                }
                continue
            }
            foreach out [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                set out_net [get_nets -quiet -of_objects $out]
                if {$out_net ne ""} {
                    lappend next $out_net
                }
            }
        }
    }
    set front $next
}
if {[llength $cleared] == 0} {
    fail "$port reaches no reset or set pin"
}

# Endpoints of the paths from hresetn of one check type in one scene, each with its slack
proc ends {scene type} {
    set text [capture $::build_dir/logs/reset_release.$scene.$type.txt {
        report_checks -scenes $scene -path_delay $type -from [get_ports $::port] \
            -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3
    } 0]
    set ends [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} \
                $line -> endpoint required arrival slack]} {
            dict set ends [string map {\\ {}} $endpoint] $slack
        }
    }
    return $ends
}

set file [open $output w]
puts $file "Release of $port at the pins that it clears, from $build_dir/synth.v"
puts $file "with $sdc(func) and $sdc(shift)"
puts $file ""
puts $file [format "%-12s %-9s %6s %8s %8s %10s" scene check pins timed missing worst_ns]
set missing_total 0
set examples {}
foreach mode {func shift} {
    foreach {corner type check} {slow max recovery fast min removal} {
        set scene ${mode}_$corner
        set ends [ends $scene $type]
        set timed 0
        set missing 0
        set worst ""
        foreach pin $cleared {
            set key [string map {\\ {}} $pin]
            if {[dict exists $ends $key]} {
                incr timed
                set slack [dict get $ends $key]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            } else {
                incr missing
                if {[llength $examples] < 5} {
                    lappend examples "$scene $check $key"
                }
            }
        }
        incr missing_total $missing
        puts $file [format "%-12s %-9s %6d %8d %8d %10s" $scene $check [llength $cleared] $timed $missing \
            [expr {$worst eq "" ? "none" : $worst}]]
    }
}
puts $file ""
puts $file "[llength $copy] pins of $asynchronous_copy, which take the release at any alignment, are not counted"
close $file
puts [exec cat $output]
if {$missing_total > 0} {
    fail "$missing_total checks missing at the pins that $port clears, e.g. [join $examples {; }]"
}
puts "PASS $figure: [llength $cleared] pins, recovery and removal in func and shift"
