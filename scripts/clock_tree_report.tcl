# Clock insertion delay, spread, skew and hold buffers of the final database
set check_name clock_tree
source [file dirname [info script]]/final_checks.tcl

# The input port that drives a pin through buffers and inverters alone, or "" behind any other cell
proc input_port {iterm} {
    set port [driving_port $iterm]
    if {$port eq "" || $port in $::clocks} {
        return ""
    }
    if {[[[ord::get_db_block] findBTerm $port] getIoType] ne "INPUT"} {
        return ""
    }
    return $port
}

# Output ports that a net reaches through buffers and inverters alone
proc output_ports {net {depth 0}} {
    if {$net eq "NULL" || $depth >= 64} {
        return {}
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[passing_input $inst] ne $iterm || [$inst findITerm GCLK] ne "NULL"} continue
        set output [output_iterm $inst]
        if {$output ne ""} {
            lappend found {*}[output_ports [$output getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

proc span {low high} {
    return [format "%+.3f to %+.3f" $low $high]
}

set step [setting CLOCK_STEP measure]

switch $step {
    measure {
        open_final_scene CLOCK clock_report
        sta::worst_slack_cmd max
        sta::worst_slack_cmd min

        # Every net of the clock network must carry extracted parasitics, which a cut or foreign
        # SPEF leaves out.
        check_parasitics clock

        # insertion delay at each register and SRAM clock pin
        set block [ord::get_db_block]
        set roles {}
        if {[catch {sram_roles} found]} {
            fail $found
        }
        dict for {role inst} $found {
            dict set roles [$inst getName] $role
        }
        set rows {}
        set lines [list "scene $mode [corner_name $corner] $database $spef"]
        set offset_lines {}
        foreach clock $clocks {
            set register_times {}
            set macro_times {}
            set latencies {}
            set macro_pins {}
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
                    lappend macro_pins [list $name [$inst getName] $latency]
                } else {
                    lappend register_times $latency
                    dict set latencies $inst $latency
                }
            }
            if {[llength $register_times] == 0} {
                fail "$clock has no register sinks in $scene"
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
            set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
            set all [concat $register_times $macro_times]
            set low [tcl::mathfunc::min {*}$all]
            set high [tcl::mathfunc::max {*}$all]
            append row [format " register_mean %.3f mean %.3f spread %.3f" $register_mean \
                [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [expr {$high - $low}]]
            dict set rows $clock $row

            # SRAM clock pins against the register mean
            foreach entry $macro_pins {
                lassign $entry name inst_name latency
                if {![dict exists $roles $inst_name]} {
                    fail "$name is on no SRAM of the delay lines or the record buffer"
                }
                lappend offset_lines [format "sram %s %s %s %.3f" $clock [dict get $roles $inst_name] $name \
                    [expr {$latency - $register_mean}]]
            }

            # Port registers: a register whose D pin an input port drives, or whose output reaches an
            # output port, with only buffers and inverters between.
            set groups [dict create input {} output {}]
            dict for {inst latency} $latencies {
                set offset [expr {$latency - $register_mean}]
                set data [$inst findITerm D]
                if {$data ne "NULL"} {
                    set port [input_port $data]
                    if {$port ne ""} {
                        dict lappend groups input [list $offset [$inst getName] $port]
                    }
                }
                set ports {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend ports {*}[output_ports [$iterm getNet]]
                    }
                }
                if {[llength $ports] > 0} {
                    dict lappend groups output [list $offset [$inst getName] [lindex [lsort $ports] 0]]
                }
            }
            dict for {group found} $groups {
                if {[llength $found] == 0} {
                    lappend offset_lines "ports $clock $group count 0 min - max - earliest - - latest - -"
                    continue
                }
                set found [lsort -real -index 0 $found]
                lassign [lindex $found 0] early early_inst early_port
                lassign [lindex $found end] late late_inst late_port
                lappend offset_lines [format "ports %s %s count %d min %.3f max %.3f earliest %s %s latest %s %s" \
                    $clock $group [llength $found] $early $late $early_inst $early_port $late_inst $late_port]
            }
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
        lappend lines {*}$offset_lines

        # Hold buffers, by the name that repair_timing gives them (hold<N>) and by the hold-cell list.
        # A cell of the list whose output the timer counts as part of a clock network is a delay cell
        # of the tree (in front of a clock gate, say), not a hold buffer.
        set hold_masters [cell_list hold_cells]
        set clock_masters [cell_list clock_buffers]
        set count 0
        set masters {}
        set listed 0
        set listed_named 0
        set listed_masters {}
        set on_clock 0
        set clock_buffers 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            set named [regexp {^hold\d+$} [$inst getName]]
            if {$named} {
                incr count
                dict incr masters $master
            }
            if {$master ni $hold_masters && $master ni $clock_masters} continue
            set driver [output_iterm $inst]
            if {$driver eq ""} {
                fail "[$inst getName] ($master) has no output pin"
            }
            set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
            set pin [sta::find_pin $pin_name]
            if {$pin eq "NULL"} {
                fail "no timing pin for $pin_name"
            }
            set clock_pin [sta::is_clock $pin]
            if {$master in $clock_masters} {
                incr clock_buffers $clock_pin
                continue
            }
            if {$clock_pin} {
                incr on_clock
                continue
            }
            incr listed
            incr listed_named $named
            dict incr listed_masters $master
        }
        # With no clock buffer on a clock network the timer has traced no tree, and the count above
        # would take every delay cell of the tree for a hold buffer.
        if {$clock_buffers == 0} {
            fail "no cell of the clock-buffer list is on a clock network in $scene"
        }
        set foreign 0
        dict for {master number} $masters {
            if {$master ni $hold_masters} {
                incr foreign $number
            }
        }
        lappend lines "hold_buffers $count outside_list $foreign masters [join $masters { }]"
        lappend lines "hold_cells $listed named_hold $listed_named clock_network $on_clock masters [join $listed_masters { }]"

        write_result $output $lines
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
        set hold_listed ""
        set sources {}
        set srams {}
        set ports {}
        set table_corners [table_corners]
        foreach name {target_clk_spread target_delay_line_offset target_input_register_offset
                target_output_register_offset target_port_register_window target_hold_buffers} {
            if {![info exists $name]} {
                fail "no setting $name in flow/nemesia_ecap/setup.tcl"
            }
        }
        foreach mode $modes_all {
            foreach corner $table_corners {
                set path $parts/clock_tree.$mode.$corner.txt
                set seen {}
                foreach line [split [read_result $path "result for $mode at $corner"] "\n"] {
                    set fields [scene_fields $line $path $mode]
                    if {[llength $fields] > 0} {
                        lassign $fields name database spef
                        set corner_names($corner) $name
                        lappend seen scene
                    } elseif {![info exists corner_names($corner)]} {
                        fail "$path: '$line' before the scene line"
                    } elseif {[regexp "^clock (\\S+) registers (\\d+) macros (\\d+) register_min ($optional) register_max ($optional) macro_min ($optional) macro_max ($optional) register_mean ($number) mean ($number) spread ($number) setup_skew ($number) hold_skew ($number)$" \
                            $line -> clock registers macros register_min register_max macro_min macro_max register_mean \
                            mean spread setup hold_skew]} {
                        if {$registers + $macros == 0} {
                            fail "$path: $clock has no sinks"
                        }
                        lappend table [list $clock $mode $corner_names($corner) $registers $macros $register_min \
                            $register_max $macro_min $macro_max $register_mean $mean $spread $setup $hold_skew]
                        lappend seen $clock
                    } elseif {[regexp "^sram (\\S+) (dl\[0-7\]|rb\[01\]) (\\S+) ($number)$" $line -> clock role pin offset]} {
                        dict set srams $pin role $role
                        dict set srams $pin clock $clock
                        dict set srams $pin $mode $corner $offset
                        lappend seen $role
                    } elseif {[regexp "^ports (\\S+) (input|output) count (\\d+) min ($optional) max ($optional) earliest (\\S+) (\\S+) latest (\\S+) (\\S+)$" \
                            $line -> clock group count low high early_inst early_port late_inst late_port]} {
                        if {($count == 0) != ($low eq "-") || ($count == 0) != ($high eq "-")} {
                            fail "$path: unread line '$line'"
                        }
                        lappend ports [list $clock $group $mode $corner $count $low $high $early_inst $early_port \
                            $late_inst $late_port]
                        lappend seen "$clock $group"
                    } elseif {[regexp {^hold_buffers (\d+) outside_list (\d+) masters ((?:\S+ \d+ ?)*)$} $line -> count foreign masters]} {
                        set found "$count $foreign [string trim $masters]"
                        if {$hold ne "" && $hold ne $found} {
                            fail "$path: hold buffers $found, another session counted $hold"
                        }
                        set hold $found
                        lappend seen hold_buffers
                    } elseif {[regexp {^hold_cells (\d+) named_hold (\d+) clock_network (\d+) masters ((?:\S+ \d+ ?)*)$} $line -> count named on_clock masters]} {
                        set found "$count $named $on_clock [string trim $masters]"
                        if {$hold_listed ne "" && $hold_listed ne $found} {
                            fail "$path: hold-list cells $found, another session counted $hold_listed"
                        }
                        set hold_listed $found
                        lappend seen hold_cells
                    } else {
                        fail "$path: unread line '$line'"
                    }
                }
                set expected [concat scene $clocks hold_buffers hold_cells dl0 dl1 dl2 dl3 dl4 dl5 dl6 dl7 rb0 rb1]
                foreach clock $clocks {
                    lappend expected "$clock input" "$clock output"
                }
                foreach item $expected {
                    if {$item ni $seen} {
                        fail "$path has no $item line"
                    }
                }
            }
        }
        if {![info exists database]} {
            fail "no session named its database"
        }
        dict for {pin values} $srams {
            foreach mode $modes_all {
                foreach corner $table_corners {
                    if {![dict exists $values $mode $corner]} {
                        fail "no offset of $pin in $mode at $corner"
                    }
                }
            }
        }

        # release targets, each judged over both modes
        set short {}
        foreach corner $table_corners {
            dict set short $corner [lindex [split $corner_names($corner) _] 0]
        }
        set verdicts {}
        set failures {}
        set spread {}
        foreach row $table {
            lassign $row clock mode name
            if {$clock eq "clk" && $mode eq "func"} {
                dict set spread $name [lindex $row 11]
            }
        }
        if {[dict size $spread] != [llength $table_corners]} {
            fail "no clk spread in func at every corner"
        }
        set ss $corner_names(slow)
        judge "clk spread, func, ss (tt, ff)" [format "<= %.3f" $target_clk_spread] \
            [format "%.3f (%.3f, %.3f)" [dict get $spread $ss] [dict get $spread $corner_names(typical)] \
                [dict get $spread $corner_names(fast)]] \
            [expr {[dict get $spread $ss] <= $target_clk_spread}]

        set offsets {}
        dict for {pin values} $srams {
            if {[string match dl* [dict get $values role]]} {
                foreach mode $modes_all {
                    lappend offsets [list [dict get $values $mode slow] $pin]
                }
            }
        }
        set offsets [lsort -real -index 0 $offsets]
        lassign $target_delay_line_offset low high
        set early [lindex $offsets 0 0]
        set late [lindex $offsets end 0]
        judge "delay-line SRAM clock pins, ss" [span $low $high] "[span $early $late] ([expr {[llength $offsets] / [llength $modes_all]}] pins)" \
            [expr {$early >= $low && $late <= $high}]

        foreach group {input output} setting {target_input_register_offset target_output_register_offset} \
                label {"clk direct-input registers, ss" "clk output registers, ss"} {
            lassign [set $setting] low high
            set early ""
            set late ""
            foreach row $ports {
                lassign $row clock row_group mode corner count row_low row_high
                # The offsets are set on clk's tree; hclk's port registers are held to the window only.
                if {$row_group ne $group || $corner ne "slow" || $count == 0 || $clock ne "clk"} continue
                set early [expr {$early eq "" ? $row_low : min($early, $row_low)}]
                set late [expr {$late eq "" ? $row_high : max($late, $row_high)}]
            }
            if {$early eq ""} {
                judge $label [span $low $high] "none found" 0
            } else {
                judge $label [span $low $high] [span $early $late] [expr {$early >= $low && $late <= $high}]
            }
        }

        set worst ""
        foreach row $ports {
            lassign $row clock group mode corner count low high
            if {$count == 0} continue
            foreach value [list $low $high] {
                if {$worst eq "" || abs($value) > abs([lindex $worst 0])} {
                    set worst [list $value "$clock $group, $mode [dict get $short $corner]"]
                }
            }
        }
        if {$worst eq ""} {
            judge "port registers, every corner" [format "|offset| <= %.3f" $target_port_register_window] "none found" 0
        } else {
            judge "port registers, every corner" [format "|offset| <= %.3f" $target_port_register_window] \
                [format "%+.3f (%s)" {*}$worst] [expr {abs([lindex $worst 0]) <= $target_port_register_window}]
        }

        set listed [lindex $hold_listed 0]
        judge "hold buffers by the hold-cell list" [format "<= %d" $target_hold_buffers] $listed \
            [expr {$listed <= $target_hold_buffers}]

        # the report
        set file [open_report $output "Clock tree"]
        puts $file "insertion delay: midpoint of the early and late arrival of the rising clock edge at each"
        puts $file "register and SRAM clock pin, so that the SDC's equal early and late derates cancel (ns)"
        puts $file "mean and spread: over every sink, registers and SRAMs together; spread is latest minus earliest (ns)"
        puts $file "register mean: over the registers alone, the reference of every offset below (ns)"
        puts $file "skew: worst of report_clock_skew, setup and hold, uncertainty and CRPR included; hold skew is"
        puts $file "source minus target latency, as the command prints it (ns)"
        puts $file ""
        set format "%-5s %-6s %-13s %9s %5s %8s %8s %8s %8s %8s %7s %7s %10s %9s"
        puts $file [format $format clock mode corner registers srams reg_min reg_max sram_min sram_max reg_mean mean \
            spread setup_skew hold_skew]
        foreach clock $clocks {
            foreach row $table {
                if {[lindex $row 0] eq $clock} {
                    puts $file [format $format {*}$row]
                }
            }
        }

        puts $file ""
        puts $file "SRAM clock pins from the register mean of their clock (ns)"
        set columns {}
        foreach mode $modes_all {
            foreach corner $table_corners {
                lappend columns "$mode/[dict get $short $corner]"
            }
        }
        set format "%-4s %-5s %-58s[string repeat { %8s} [llength $columns]]"
        puts $file [format $format role clock pin {*}$columns]
        set pins [lsort -index 0 [lmap pin [dict keys $srams] {list "[dict get $srams $pin role] $pin" $pin}]]
        foreach pin [lmap entry $pins {lindex $entry 1}] {
            set values {}
            foreach mode $modes_all {
                foreach corner $table_corners {
                    lappend values [format %+.3f [dict get $srams $pin $mode $corner]]
                }
            }
            puts $file [format $format [dict get $srams $pin role] [dict get $srams $pin clock] $pin {*}$values]
        }

        puts $file ""
        puts $file "Port registers from the register mean of their clock (ns): input, a register whose D pin an"
        puts $file "input port drives; output, a register that drives an output port; buffers and inverters between"
        puts $file "them are allowed, any other cell is not"
        set format "%-5s %-6s %-6s[string repeat { %6s %7s %7s} [llength $modes_all]]"
        set header {}
        foreach mode $modes_all {
            lappend header ${mode}_n ${mode}_min ${mode}_max
        }
        puts $file [format $format clock group corner {*}$header]
        foreach clock $clocks {
            foreach group {input output} {
                foreach corner $table_corners {
                    set values {}
                    foreach row $ports {
                        lassign $row row_clock row_group mode row_corner count low high
                        if {$row_clock ne $clock || $row_group ne $group || $row_corner ne $corner} continue
                        lappend values $count
                        foreach value [list $low $high] {
                            if {$count} {
                                lappend values [format %+.3f $value]
                            } else {
                                lappend values -
                            }
                        }
                    }
                    puts $file [format $format $clock $group [dict get $short $corner] {*}$values]
                }
            }
        }
        foreach row $ports {
            lassign $row clock group mode corner count low high early_inst early_port late_inst late_port
            if {$mode ne "func" || $corner ne "slow" || $count == 0} continue
            puts $file "$clock $group at ss: earliest $early_inst ($early_port), latest $late_inst ($late_port)"
        }

        lassign $hold count foreign
        set masters [lrange $hold 2 end]
        puts $file ""
        puts $file [format "hold buffers: %d instances named hold<N> (%s), %d of them on a master outside flow/cells/hold_cells.txt" \
            $count [join [lmap {master number} $masters {expr {"$number $master"}}] {, }] $foreign]
        lassign $hold_listed listed named on_clock
        set masters [lrange $hold_listed 3 end]
        puts $file [format "hold buffers by the list: %d instances of a master in flow/cells/hold_cells.txt, %d of them named hold<N>" \
            $listed $named]
        puts $file "masters: [join [lmap {master number} $masters {expr {"$number $master"}}] {, }]"
        puts $file [format "not counted: %d instances of those masters that drive a clock network, as delay cells of the tree" \
            $on_clock]
        puts $file ""
        write_targets $file "Release targets" "%-38s %-20s %-40s %s"
        close $file
        finish_report $output $failures
    }
    default {
        fail "unknown CLOCK_STEP $step"
    }
}
