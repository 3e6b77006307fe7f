# Flow checks and timing reports

# Text that a command prints, kept and echoed.
proc capture {path script {echo 1}} {
    sta::redirect_file_begin $path
    set failed [catch {uplevel 1 $script} message]
    sta::redirect_file_end
    set file [open $path]
    set text [read $file]
    close $file
    if {$echo} {
        puts -nonewline $text
    }
    if {$failed} {
        error $message
    }
    return $text
}

proc read_mode_sdc {mode} {
    set text [capture $::build_dir/logs/$::stage.$mode.sdc.txt {read_sdc -mode $mode $::sdc($mode)}]
    foreach line [split $text "\n"] {
        if {[regexp {STA-\d+\].* not found|no valid objects} $line]} {
            lappend ::sdc_unmatched "$mode: [string trim $line]"
        }
    }
}

# Once the tree stands, port delays count from a register near the mean clock arrival, which the
# SDC finds only when read into a defined scene. A session then holds one mode. Clock nets get wire
# parasitics only while their clocks are propagated, so clocks are propagated before the estimate.
proc read_tree_sdc {parasitics} {
    set_propagated_clock [all_clocks]
    estimate_parasitics $parasitics
    set ::clock_tree_built 1
    foreach mode $::modes {
        sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $::corners 0]]
        read_mode_sdc $mode
    }
}

proc macro_placement_errors {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set errors {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend errors "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend errors "$name is off the manufacturing grid"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth]} {
            lappend errors "$name is off the site grid"
        }
        foreach other $macros {
            if {[$other getName] <= $name} continue
            set another [$other getBBox]
            if {[$box xMin] < [$another xMax] && [$another xMin] < [$box xMax] &&
                [$box yMin] < [$another yMax] && [$another yMin] < [$box yMax]} {
                lappend errors "$name overlaps [$other getName]"
            }
        }
    }
    return $errors
}

# Before legalization the cells sit off the rails, so only the grid itself is judged.
proc supply_errors {legal} {
    set errors {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} {
            lappend errors "no net $net"
            continue
        }
        set path $::build_dir/logs/$::stage.$net.grid.txt
        set options [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {capture $path {check_power_grid -net $net -error_file $path.markers {*}$options}} message]} {
            lappend errors "$net: $message"
            continue
        }
        set file [open $path]
        set text [read $file]
        close $file
        foreach line [split $text "\n"] {
            if {[regexp {(WARNING|ERROR) PSM} $line]} {
                lappend errors "$net: [string trim $line]"
            }
        }
        if {![string match "*All shapes on net $net are connected*" $text]} {
            lappend errors "$net: the grid check did not find every shape connected"
        }
    }
    return $errors
}

# check_setup judges the last mode read, so a checking session holds one mode.
proc unconstrained_endpoints {} {
    if {[llength $::modes] != 1} {
        error "unconstrained endpoints are judged one mode at a time"
    }
    set endpoints {}
    set text [capture $::build_dir/logs/$::stage.$::modes.unconstrained.txt {
        check_setup -verbose -unconstrained_endpoints
    }]
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
            lappend endpoints "$::modes: $pin"
        }
    }
    return $endpoints
}

# The failures that stop the flow in CI.
proc check_flow {legal} {
    set failures {}
    foreach endpoint [unconstrained_endpoints] {
        lappend failures "unconstrained endpoint $endpoint"
    }
    foreach line $::sdc_unmatched {
        lappend failures "SDC name matches nothing: $line"
    }
    foreach error [macro_placement_errors] {
        lappend failures "illegal macro placement: $error"
    }
    foreach error [supply_errors $legal] {
        lappend failures "unconnected supply: $error"
    }
    set file [open $::report_dir/$::stage.[join $::modes +].checks.txt w]
    foreach failure $failures {
        puts $file $failure
    }
    puts $file "[llength $failures] failures"
    close $file
    if {[llength $failures] > 0} {
        puts [join [lrange $failures 0 50] "\n"]
        error "$::stage: [llength $failures] flow check failures"
    }
    puts "$::stage: flow checks passed"
}

# Endpoint slacks of one path group in one scene; none for a group that the mode lacks.
proc endpoint_slacks {scene group type} {
    if {[catch {
        set text [capture $::build_dir/logs/endpoints.txt {
            report_checks -scenes $scene -path_delay $type -path_group $group -group_path_count 1000000 \
                -endpoint_path_count 1 -format end -digits 3
        } 0]
    }]} {
        return {}
    }
    set slacks {}
    foreach line [split $text "\n"] {
        if {[regexp {^\S+.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
            lappend slacks $slack
        }
    }
    return $slacks
}

proc report_stage_timing {} {
    set summary $::report_dir/$::stage.[join $::modes +].timing.txt
    set file [open $summary w]
    puts $file [format "%-12s %-12s %-8s %9s %11s %9s" scene group check wns_ns tns_ns violations]
    foreach mode $::modes {
        foreach corner $::corners {
            if {$corner eq "typical"} continue
            set scene ${mode}_$corner
            set type [expr {$corner eq "slow" ? "max" : "min"}]
            foreach group [concat $::clocks asynchronous] {
                set slacks [endpoint_slacks $scene $group $type]
                set tns 0.0
                set violations 0
                foreach slack $slacks {
                    if {$slack < 0} {
                        set tns [expr {$tns + $slack}]
                        incr violations
                    }
                }
                set wns [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
                set check [expr {$group eq "asynchronous" ? ($type eq "max" ? "recovery" : "removal")
                    : ($type eq "max" ? "setup" : "hold")}]
                puts $file [format "%-12s %-12s %-8s %9s %11.3f %9d" $scene $group $check $wns $tns $violations]
            }
            if {$corner eq "slow"} {
                capture $::report_dir/$::stage.$scene.paths.txt {
                    foreach clock $::clocks {
                        report_checks -scenes $scene -path_delay max -path_group $clock -group_path_count 20 \
                            -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
                    }
                } 0
            }
        }
        capture $::report_dir/$::stage.$mode.check_setup.txt {
            check_setup -verbose
        }
    }
    close $file
    puts [exec cat $summary]
}

# A PNG of the layout without the met4 and met5 grid, drawn by KLayout from a DEF, since
# OpenROAD's save_image needs a display.
proc save_layout_image {png} {
    set def [file rootname $png].def
    write_def $def
    set script $::build_dir/layout_image.py
    set file [open $script w]
    puts $file {import pya
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    if any(name in layers.current().source for name in ("met4", "met5", "via3", "via4")):
        layers.current().visible = False
    layers.next()
view.zoom_fit()
view.save_image(png_path, 1600, 1100)}
    close $file
    exec klayout -zz -r $script -rd def_path=$def -rd png_path=$png \
        -rd lefs=[join [list $::tech_lef $::cell_lef $::sram_lef] " "] 2>@1
    file delete $def
    puts "layout image: $png"
}

# Registers on timed paths from input ports or to output ports, by instance name, with the port.
proc port_registers {} {
    set found {}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $::clocks} {
            lappend inputs [get_name $port]
        }
    }
    foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay min_max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path_end endpoint]
        if {![$pin is_top_level_port]} {
            dict set found [get_full_name [$pin instance]] [get_full_name [get_property $path_end startpoint]]
        }
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 1000000 \
        -endpoint_path_count 64 -unique_paths_to_endpoint] {
        set pin [get_property $path_end startpoint]
        if {![$pin is_top_level_port]} {
            dict set found [get_full_name [$pin instance]] [get_full_name [get_property $path_end endpoint]]
        }
    }
    return $found
}

# Insertion delay, skew, port register spread and clock-pin slew of each clock, per corner. Latency
# is the mean of early and late at each register's active edge, as the port budgets count it.
proc report_clock_tree {} {
    set path $::report_dir/$::stage.[join $::modes +].clock.txt
    set file [open $path w]
    set registers [::clock_arrival::latencies [::clock_arrival::macros]]
    set everything [::clock_arrival::latencies]
    set ports [port_registers]
    foreach clock $::clocks {
        if {![dict exists $registers $clock]} continue
        set times {}
        set port_times {}
        set sram_times {}
        dict for {pin corners} [dict get $everything $clock] {
            set instance [get_full_name [$pin instance]]
            set is_register [dict exists $registers $clock $pin]
            # An SRAM pin's active edge is the falling one, which launches dout, but the macro takes
            # its inputs at the rising edge, the edge of the registers' mean, so that one is read.
            if {!$is_register} {
                set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
            }
            dict for {corner seconds} $corners {
                set ns [sta::time_sta_ui $seconds]
                if {!$is_register} {
                    dict lappend sram_times $corner [list $ns [get_full_name $pin]]
                } else {
                    dict lappend times $corner $ns
                    if {[dict exists $ports $instance]} {
                        dict lappend port_times $corner [list $ns $instance [dict get $ports $instance]]
                    }
                }
            }
        }
        dict for {corner values} $times {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $file [format "%-5s %-24s registers %5d  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns" \
                $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean \
                [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
            if {[dict exists $port_times $corner]} {
                set offsets {}
                foreach entry [dict get $port_times $corner] {
                    lassign $entry ns instance port
                    lappend offsets [list [expr {$ns - $mean}] $instance $port]
                }
                set offsets [lsort -real -index 0 $offsets]
                lassign [lindex $offsets 0] early early_instance early_port
                lassign [lindex $offsets end] late late_instance late_port
                puts $file [format "      port registers %5d  from mean %+.3f to %+.3f ns" [llength $offsets] $early $late]
                puts $file [format "      earliest %s (%s)" $early_instance $early_port]
                puts $file [format "      latest   %s (%s)" $late_instance $late_port]
            }
            if {[dict exists $sram_times $corner]} {
                set offsets {}
                foreach entry [dict get $sram_times $corner] {
                    lappend offsets [expr {[lindex $entry 0] - $mean}]
                }
                puts $file [format "      SRAM clock pins %3d  rising edge from mean %+.3f to %+.3f ns" [llength $offsets] \
                    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
            }
        }
    }

    # clock-pin slew at every register, SRAM and clock-gate clock pin, the worst at each corner
    set pins {}
    foreach clock $::clocks {
        if {[dict exists $everything $clock]} {
            lappend pins {*}[dict keys [dict get $everything $clock]]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend pins [sta::find_pin "[$inst getName]/CLK"]
        }
    }
    foreach corner $::corners {
        set scene [sta::find_scene [lindex $::modes 0]_$corner]
        set worst 0.0
        set worst_pin ""
        foreach pin $pins {
            sta::redirect_string_begin
            report_slews -scenes $scene -digits 4 $pin
            set text [sta::redirect_string_end]
            if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
                error "unread slew report: $text"
            }
            set slew [expr {max($rise, $fall)}]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts $file [format "worst clock-pin slew %-8s %.3f ns at %s" $corner $worst $worst_pin]
    }
    close $file
    capture $::report_dir/$::stage.[join $::modes +].skew.txt {
        foreach corner $::corners {
            set scene [lindex $::modes 0]_$corner
            report_clock_skew -scenes $scene -digits 3
            report_clock_latency -scenes $scene -digits 3
        }
    } 0
    puts [exec cat $path]
}

# A PNG of global-route congestion: each gcell coloured by the highest usage over capacity among
# the signal layers, with the macros outlined and greyed, drawn by KLayout. Also counts the full
# gcells of each layer outside the macros. Usage includes the layer adjustments and the supply
# rails, so an empty gcell of met1 already reads about half full.
proc save_congestion_image {png} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set columns [llength $xs]
    set rows [llength $ys]
    set pitch [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}]
    lassign [split $::signal_layers -] bottom top
    set layers {}
    set found 0
    foreach layer [$tech getLayers] {
        if {[$layer getName] eq $bottom} {
            set found 1
        }
        if {$found && [$layer getType] eq "ROUTING"} {
            lappend layers $layer
        }
        if {[$layer getName] eq $top} break
    }
    set values {}
    foreach layer $layers {
        set name [$layer getName]
        set full($name) 0
        set over($name) 0
        set sum($name) 0.0
        set worst($name) {0.0 0 0}
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set half [expr {([lindex $xs 1] - [lindex $xs 0]) / 2}]
    set open 0
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {[lindex $ys $row] + $half}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[lindex $xs $column] + $half}]
            set covered 0
            foreach box $macros {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    set covered 1
                    break
                }
            }
            if {$covered} {
                lappend values -0.1
                continue
            }
            incr open
            set highest 0.0
            foreach layer $layers {
                set capacity [$grid getCapacity $layer $column $row]
                if {$capacity <= 0} continue
                set ratio [expr {[$grid getUsage $layer $column $row] / double($capacity)}]
                set name [$layer getName]
                set sum($name) [expr {$sum($name) + $ratio}]
                if {$ratio >= 0.9} {
                    incr full($name)
                }
                if {$ratio > 1.0} {
                    incr over($name)
                }
                if {$ratio > [lindex $worst($name) 0]} {
                    set worst($name) [list $ratio [expr {$column * $pitch}] [expr {$row * $pitch}]]
                }
                set highest [expr {max($highest, $ratio)}]
            }
            lappend values [format %.3f $highest]
        }
    }
    set file [open [file rootname $png].txt w]
    puts $file [format "%d x %d gcells of %.2f um, %d outside the macros" $columns $rows $pitch $open]
    puts $file [format "%-6s %8s %12s %12s %10s %s" layer mean "gcells>=90%" "gcells>100%" highest "at (um)"]
    foreach layer $layers {
        set name [$layer getName]
        lassign $worst($name) ratio x y
        puts $file [format "%-6s %7.0f%% %12d %12d %9.0f%% (%.0f %.0f)" $name [expr {100 * $sum($name) / $open}] \
            $full($name) $over($name) [expr {100 * $ratio}] $x $y]
    }
    close $file
    puts [exec cat [file rootname $png].txt]

    set data [file rootname $png].data
    set file [open $data w]
    puts $file "$columns $rows $pitch"
    puts $file [join $values " "]
    close $file
    set def [file rootname $png].def
    write_def $def
    set script $::build_dir/congestion_image.py
    set file [open $script w]
    puts $file {import pya
with open(data_path) as data_file:
    columns, rows, pitch = data_file.readline().split()
    values = [float(value) for value in data_file.readline().split()]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
index = view.load_layout(def_path, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
outline = layout.layer(1000, 0)
for instance in top.each_inst():
    box = instance.bbox()
    if box.width() > 100 * layout.dbu ** -1 and box.height() > 100 * layout.dbu ** -1:
        top.shapes(outline).insert(box)
top.shapes(outline).insert(top.bbox())
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source_layer == 1000
    properties.frame_color = 0xffffff
    properties.fill_color = 0xffffff
    properties.dither_pattern = 1
    layers.next()
image = pya.Image(int(columns), int(rows), values)
image.trans = pya.DCplxTrans(float(pitch), 0, False, pya.DVector(0, 0))
mapping = pya.ImageDataMapping()
mapping.clear_colormap()
for value, color in ((-0.1, 0x505050), (0.0, 0x000030), (0.4, 0x0040c0), (0.6, 0x00c060), (0.8, 0xe0e000), (0.9, 0xff8000), (1.0, 0xff0000), (1.2, 0xff00ff)):
    mapping.add_colormap_entry((value + 0.1) / 1.3, color)
image.data_mapping = mapping
image.min_value = -0.1
image.max_value = 1.2
view.insert_image(image)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 1100)}
    close $file
    exec klayout -zz -r $script -rd def_path=$def -rd png_path=$png -rd data_path=$data \
        -rd lefs=[join [list $::tech_lef $::cell_lef $::sram_lef] " "] 2>@1
    file delete $def $data
    puts "congestion image: $png"
}

# Nets over the antenna rule in a captured check_antennas report
proc antenna_violations {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {ANT-0002\] Found (\d+) net violations} $text -> nets]} {
        error "$path: no net count from check_antennas"
    }
    return $nets
}

# Violating pins in a captured report_check_types -violators report
proc drv_violations {path} {
    set file [open $path]
    set count [regexp -all {\(VIOLATED\)} [read $file]]
    close $file
    return $count
}

# Signal nets by the half perimeter of their pins' bounding box, in um
proc report_net_lengths {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set over500 0
    set over1000 0
    set longest 0
    set total 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2} {
            continue
        }
        incr total
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$length > 500} {
            incr over500
        }
        if {$length > 1000} {
            incr over1000
        }
        set longest [expr {max($longest, $length)}]
    }
    set file [open $path w]
    puts $file [format "signal nets %d, over 500 um %d, over 1000 um %d, longest %.0f um (pin bounding box)" \
        $total $over500 $over1000 $longest]
    close $file
    puts [format "nets: %d signal nets, %d over 500 um, %d over 1000 um" $total $over500 $over1000]
}

# Antenna diodes by the net they serve
proc report_diodes {path} {
    set count [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::diode_cell} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict incr count [$net getName]
            }
        }
    }
    set most 0
    set worst ""
    set diodes 0
    dict for {name number} $count {
        incr diodes $number
        if {$number > $most} {
            set most $number
            set worst $name
        }
    }
    set file [open $path w]
    puts $file "diodes $diodes on [dict size $count] nets, most on one net $most ($worst)"
    close $file
    puts "diodes: $diodes on [dict size $count] nets, most on one net $most ($worst)"
}
