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
