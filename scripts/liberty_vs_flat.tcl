# Setup slack of each interface at ss in func: flat on the final database, and on the Liberty model
set root_dir [file normalize [file dirname [info script]]/..]
source $root_dir/flow/nemesia_ecap/setup.tcl
set views_dir [file normalize $::env(VIEWS_DIR)]
set step $::env(COMPARE_STEP)
set mode func
set pvt ss_100C_1v60
set corner slow
set flat_file $views_dir/work/compare/flat.txt
set table_file $views_dir/liberty_vs_flat.txt
set limit 0.050

proc fail {message} {
    puts "FAIL liberty_vs_flat: $message"
    exit 1
}

# name, direction and ports; the link's 64-bit word leaves on rec_data
set interfaces {
    adc      in  {adc_data* adc_ovr*}
    trigger  in  {trig_valid trig_sync trig_data*}
    trigger  out {trig_busy}
    record   in  {rec_ready}
    record   out {rec_data* rec_valid}
    ahb      in  {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata*}
    ahb      out {hreadyout hresp hrdata*}
}

# Worst setup or recovery path end from or to the ports, or "" where none is timed
proc worst_end {direction pattern} {
    set ports [get_ports $pattern]
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1 -sort_by_slack]
    } else {
        set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1 -sort_by_slack]
    }
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc ns {seconds} {
    return [format %.4f [sta::time_sta_ui $seconds]]
}

switch $step {
    flat {
        foreach file [glob $root_dir/flow/lib/*.tcl] {
            source $file
        }
        set kit_dir [file normalize $build_dir/../kit]
        set sram_lef $kit_dir/$sram.lef
        set sram_lib $kit_dir/$sram.lib
        set corners $corner
        set scene_spef($corner) $build_dir/final.$corner.spef
        open_stage views_flat final $mode
        set_propagated_clock [all_clocks]
        set ::clock_tree_built 1
        sta::set_cmd_scene [sta::find_scene ${mode}_$corner]
        read_mode_sdc $mode

        set lines {}
        foreach {name direction pattern} $interfaces {
            set end [worst_end $direction $pattern]
            if {$end eq ""} {
                fail "no timed path [expr {$direction eq "in" ? "from" : "to"}] $pattern"
            }
            set start [get_full_name [[[$end path] start_path] pin]]
            lappend lines [list row $name $direction [ns [$end slack]] $start [get_full_name [$end pin]]]
            # The port budgets count from the reference register's clock arrival, which the model
            # cannot see; an output's capture clock path ends there.
            if {$direction eq "out"} {
                set clock [get_name [$end target_clk]]
                set reference($clock) [ns [[$end target_clk_path] arrival]]
            }
        }

        # Clock arrival at the clock pins' loads, after the board driver: the model's arcs start here.
        foreach clock $clocks {
            if {![info exists reference($clock)]} {
                fail "no output timed on $clock, so no reference arrival"
            }
            set late {}
            set early {}
            set net [[[ord::get_db_block] findBTerm $clock] getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                foreach vertex [$pin vertices] {
                    foreach side {max min} {
                        set paths [$vertex path_iterator rise $side]
                        while {[$paths has_next]} {
                            set path [$paths next]
                            set arrival [sta::time_sta_ui [$path arrival]]
                            lappend [expr {$side eq "max" ? "late" : "early"}] $arrival
                        }
                        $paths finish
                    }
                }
            }
            if {![llength $late] || ![llength $early]} {
                fail "no clock arrival at the loads of port $clock"
            }
            lappend lines [list clock $clock $reference($clock) [format %.4f [tcl::mathfunc::max {*}$late]] \
                [format %.4f [tcl::mathfunc::min {*}$early]]]
        }
        file mkdir [file dirname $flat_file]
        set file [open $flat_file w]
        puts $file [join $lines "\n"]
        close $file
        puts "liberty_vs_flat: flat timing written to $flat_file"
    }
    model {
        set library $views_dir/lib/$design.$mode.$pvt.lib
        set library [expr {[info exists ::env(COMPARE_LIBRARY)] ? $::env(COMPARE_LIBRARY) : $library}]
        set flat_file [expr {[info exists ::env(COMPARE_FLAT)] ? $::env(COMPARE_FLAT) : $flat_file}]
        set table_file [expr {[info exists ::env(COMPARE_TABLE)] ? $::env(COMPARE_TABLE) : $table_file}]
        set top $views_dir/check/model_top.v
        foreach path [list $library $top $flat_file] {
            if {![file exists $path]} {
                fail "no $path"
            }
        }
        set file [open $flat_file]
        set flat_text [read $file]
        close $file
        set file [open $library]
        set library_text [read $file]
        close $file

        read_liberty $corner_lib($corner)
        read_liberty $library
        read_verilog $top
        link_design ${design}_model_top
        read_sdc $sdc($mode)

        # The model carries the SDC's OCV derates already.
        set model [get_lib_cells */$design]
        set_timing_derate -cell_delay -early 1.0 $model
        set_timing_derate -cell_delay -late 1.0 $model

        # Clocks stay ideal. Outside the block they arrive with the reference register, and at the
        # block's clock pin with the board driver's delay and the model's own clock tree delay,
        # which OpenSTA takes off the model's arcs on an ideal clock.
        set latencies {}
        foreach line [split [string trim $flat_text] "\n"] {
            if {[lindex $line 0] ne "clock"} continue
            lassign $line - clock reference late early
            set start [string first "pin(\"$clock\")" $library_text]
            if {$start < 0} {
                fail "$library has no pin $clock"
            }
            foreach side {max min} {
                set pattern [string map [list SIDE $side] \
                    {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
                if {![regexp -start $start $pattern $library_text -> tree($side)]} {
                    fail "$library: no $side clock tree delay at $clock"
                }
            }
            set_clock_latency $reference [get_clocks $clock]
            set_clock_latency -max [expr {$late + $tree(max)}] [get_pins block/$clock]
            set_clock_latency -min [expr {$early + $tree(min)}] [get_pins block/$clock]
            lappend latencies [format "%-5s reference %.4f, pin %.4f/%.4f, model tree %.4f/%.4f (late/early, ns)" \
                $clock $reference $late $early $tree(max) $tree(min)]
        }
        if {[llength $latencies] != [llength $clocks]} {
            fail "$flat_file: [llength $latencies] clocks, expected $clocks"
        }

        set rows [list [format "%-8s %-4s %9s %9s %9s  %s" interface dir flat_ns model_ns diff_ns "flat worst path"]]
        set failures {}
        foreach {name direction pattern} $interfaces {
            set flat ""
            foreach line [split $flat_text "\n"] {
                if {[lrange $line 0 2] eq [list row $name $direction]} {
                    lassign $line - - - flat start finish
                }
            }
            set end [worst_end $direction $pattern]
            if {$flat eq "" || $end eq ""} {
                lappend failures "$name $direction: no [expr {$flat eq "" ? "flat" : "model"}] path"
                lappend rows [format "%-8s %-4s %9s %9s %9s" $name $direction [expr {$flat eq "" ? "-" : $flat}] - -]
                continue
            }
            set slack [ns [$end slack]]
            set difference [expr {$slack - $flat}]
            lappend rows [format "%-8s %-4s %9.3f %9.3f %+9.3f  %s -> %s" $name $direction $flat $slack $difference \
                $start $finish]
            if {abs($difference) > $limit} {
                lappend failures [format "%s %s differs by %+.3f ns" $name $direction $difference]
            }
        }

        set file [open $table_file w]
        puts $file "# Setup slack at $pvt, mode $mode: flat on final.odb with final.$corner.spef, and on [file tail $library]"
        puts $file "# Same SDC; model clocks ideal with these latencies:"
        foreach line $latencies {
            puts $file "#   $line"
        }
        puts $file [join $rows "\n"]
        if {[llength $failures]} {
            puts $file "FAIL: [join $failures {; }] (limit [format %.3f $limit] ns)"
        } else {
            puts $file "PASS: every interface within [format %.3f $limit] ns"
        }
        close $file
        puts [join $rows "\n"]
        if {[llength $failures]} {
            fail "[join $failures {; }], limit $limit ns"
        }
        puts "PASS liberty_vs_flat: every interface within $limit ns, table in $table_file"
    }
    default {
        fail "unknown step $step"
    }
}
