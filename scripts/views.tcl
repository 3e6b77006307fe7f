# Hand-off views of the final database: abstract, netlists, constraints and timing models
set root_dir [file normalize [file dirname [info script]]/..]
source $root_dir/flow/nemesia_ecap/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}
set views_dir [file normalize $::env(VIEWS_DIR)]
set kit_dir [file normalize $build_dir/../kit]
set sram_lef $kit_dir/$sram.lef
set sram_lib $kit_dir/$sram.lib
set step $::env(VIEW_STEP)

proc fail {message} {
    puts "FAIL views_$::step: $message"
    exit 1
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

foreach path [list $build_dir/final.odb $sram_lef $sram_lib] {
    if {![file exists $path]} {
        fail "no $path"
    }
}

# The SDC's OCV derates as {cells sram nets}, each the late factor less one; early must mirror late.
proc sdc_derates {path} {
    set found {}
    foreach line [split [read_text $path] "\n"] {
        if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+(.*)$} $line -> side value rest]} {
            continue
        }
        if {[string match *$::sram* $rest]} {
            dict set found sram $side $value
            continue
        }
        if {[string match *-cell_delay* $rest]} {
            dict set found cells $side $value
        }
        if {[string match *-net_delay* $rest]} {
            dict set found nets $side $value
        }
    }
    set derates {}
    foreach target {cells sram nets} {
        if {![dict exists $found $target late] || ![dict exists $found $target early]} {
            fail "$path: no early and late derate for $target"
        }
        set late [expr {[dict get $found $target late] - 1.0}]
        set early [expr {1.0 - [dict get $found $target early]}]
        if {abs($late - $early) > 1e-6} {
            fail "$path: $target derates are not symmetric ($late late, $early early)"
        }
        lappend derates [format %.4g $late]
    }
    return $derates
}

# The library's nominal process, voltage and temperature
proc nominal {path text} {
    set values {}
    foreach name {process voltage temperature} {
        if {![regexp "nom_$name\\s*:\\s*(-?\[0-9.\]+)" $text -> value]} {
            fail "$path: no nom_$name"
        }
        dict set values $name $value
    }
    return $values
}

# A run-time copy of a Liberty file whose cell delays scale by 1 +- derate under the operating
# conditions ocv_late and ocv_early. write_timing_model sets the SDC's derates aside, while
# operating conditions stay, so the model keeps the OCV that sign-off times with.
proc ocv_liberty {source target derate} {
    set text [read_text $source]
    if {![regexp -indices {library\s*\([^)]*\)\s*\{} $text head]} {
        fail "$source: no library group"
    }
    set nominal [nominal $source $text]
    set groups "\n    k_process_cell_rise : $derate ;\n    k_process_cell_fall : $derate ;\n"
    foreach {name offset} {ocv_late 1.0 ocv_early -1.0} {
        append groups "    operating_conditions (\"$name\") \{\n"
        append groups "        process : [expr {[dict get $nominal process] + $offset}] ;\n"
        append groups "        voltage : [dict get $nominal voltage] ;\n"
        append groups "        temperature : [dict get $nominal temperature] ;\n    \}\n"
    }
    set end [lindex $head 1]
    write_text $target "[string range $text 0 $end]$groups[string range $text [expr {$end + 1}] end]"
}

# A run-time copy of an extraction whose resistance unit is scaled by a factor, so that every
# wire's RC delay scales with it while its capacitance, and so each driver's load, stays.
proc scaled_spef {source target factor} {
    set in [open $source]
    set out [open $target w]
    set found 0
    set count 0
    while {[gets $in line] >= 0} {
        if {!$found && [regexp {^\*R_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> scale unit]} {
            set line "*R_UNIT [format %.6g [expr {$scale * $factor}]] $unit"
            set found 1
        }
        puts $out $line
        if {[incr count] > 100 && !$found} {
            break
        }
    }
    if {$found} {
        fcopy $in $out
    }
    close $in
    close $out
    if {!$found} {
        fail "$source: no *R_UNIT in its header"
    }
}

# The model's supply ports become supply pins, and the library says what it holds.
proc finish_model {source target library comment} {
    set text [read_text $source]
    set voltage [dict get [nominal $source $text] voltage]
    set count 0
    foreach {net type} {VDD primary_power VSS primary_ground} {
        set group "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}"
        incr count [regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text $group text]
    }
    if {$count != 2} {
        fail "$source: found $count of the supply ports VDD and VSS"
    }
    if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$comment\";" text]} {
        fail "$source: no comment attribute"
    }
    regsub {(library\s*\()[^)]*(\))} $text "\\1$library\\2" text
    regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n" text
    write_text $target $text
}

switch $step {
    physical {
        read_db $build_dir/final.odb
        set block [ord::get_db_block]

        # abstract
        # Obstructions cover met1 to met4 whole, so that integration routes over the block on met5
        # only, between the straps, and reaches the pins from outside the outline.
        set abstract $views_dir/work/abstract.lef
        file mkdir [file dirname $abstract]
        write_abstract_lef -bloat_occupied_layers $abstract
        set lef {}
        set obstruction 0
        set keep 1
        foreach line [split [string trimright [read_text $abstract] "\n"] "\n"] {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set obstruction 1
            } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                set keep [expr {$layer in {met1 met2 met3 met4}}]
            } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
                set obstruction 0
                set keep 1
            }
            if {$keep} {
                lappend lef $line
            }
        }
        write_text $views_dir/lef/$design.lef "[join $lef "\n"]\n"

        # netlists
        # The netlist without supplies keeps the antenna diodes, which are loads in the parasitics;
        # the one with supplies keeps every cell.
        file mkdir $views_dir/verilog
        write_verilog -remove_cells [concat [cell_list fill_cells] $tap_cell] $views_dir/verilog/$design.v
        write_verilog -include_pwr_gnd $views_dir/verilog/$design.supplies.v

        # database pins and straps, the reference of the checks
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set lines {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set edges {}
                    foreach {edge touches} [list W [expr {[$box xMin] == [$die xMin]}] \
                            E [expr {[$box xMax] == [$die xMax]}] \
                            S [expr {[$box yMin] == [$die yMin]}] \
                            N [expr {[$box yMax] == [$die yMax]}]] {
                        if {$touches} {
                            lappend edges $edge
                        }
                    }
                    if {[llength $edges] != 1} {
                        fail "pin [$bterm getName] touches the edges {$edges}"
                    }
                    lappend lines [join [list pin [$bterm getName] [[$box getTechLayer] getName] $edges \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
                    lappend lines [join [list strap [$net getName] met5 - \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
        set header "# pins and met5 straps of [file tail $build_dir]/final.odb, in database units of 1/$dbu um"
        write_text $views_dir/check/database_pins.txt "$header\n[join [lsort -unique $lines] "\n"]\n"

        # A top module that holds the block's model, for reading the timing models back
        set directions {}
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            set index ""
            regexp {^(.*)\[(\d+)\]$} $name -> name index
            dict set directions $name [string tolower [$bterm getIoType]]
            dict lappend bits $name {*}$index
        }
        set declarations {}
        set connections {}
        dict for {name direction} $directions {
            set indices [dict get $bits $name]
            set range ""
            if {[llength $indices]} {
                set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
            }
            lappend declarations "  $direction $range$name;"
            lappend connections ".$name\($name\)"
        }
        set top "module ${design}_model_top ([join [dict keys $directions] {, }]);\n[join $declarations "\n"]\n"
        append top "  $design block ([join $connections {, }]);\nendmodule\n"
        write_text $views_dir/check/model_top.v $top
        puts "views: abstract, netlists, [llength $lines] pin and strap shapes"
    }
    sdc {
        # Port budgets count from a register near the mean clock arrival, which the SDC finds on the
        # built tree at the slow corner, so the mode is read again with propagated clocks and
        # written resolved. One mode per session: the SDC refuses a second reference pin on a port.
        set mode $::env(VIEW_MODE)
        set corners slow
        set scene_spef(slow) $build_dir/final.slow.spef
        open_stage views_sdc final $mode
        set_propagated_clock [all_clocks]
        set ::clock_tree_built 1
        sta::set_cmd_scene [sta::find_scene ${mode}_slow]
        read_mode_sdc $mode
        file mkdir $views_dir/sdc
        write_sdc -no_timestamp -digits 4 $views_dir/sdc/$design.$mode.sdc
        puts "views: constraints of $mode written"
    }
    liberty {
        # One mode at one corner per session: with several corners loaded the fast model takes the
        # slow clock-to-output delays and hides hold.
        set mode $::env(VIEW_MODE)
        set pvt $::env(VIEW_PVT)
        set corner ""
        foreach candidate [array names corner_lib] {
            if {[string match *__$pvt.lib $corner_lib($candidate)]} {
                set corner $candidate
            }
        }
        if {$corner eq ""} {
            fail "no corner of the kit at $pvt"
        }
        set spef $build_dir/final.$corner.spef
        if {![file exists $spef]} {
            fail "no $spef"
        }

        # The model is written without the board's driving cells and input loads: write_timing_model
        # counts a clock port's driving cell into every arc and an input's set_load into its pin
        # capacitance (24 fF in place of 4 fF on rec_ready), and integration drives the pins with
        # its own cells and wires.
        set work $views_dir/work/$mode.$pvt
        file mkdir $work
        set text [read_text $sdc($mode)]
        set count [regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text]
        incr count [regsub -all -line {^\s*set_load\s.*\[all_inputs\].*$} $text "" text]
        write_text $work/$design.$mode.sdc $text
        puts "views: $count set_driving_cell and input set_load line(s) left out of $sdc($mode)"
        set sdc($mode) $work/$design.$mode.sdc

        lassign [sdc_derates $sdc($mode)] cell_derate sram_derate net_derate
        ocv_liberty $corner_lib($corner) $work/[file tail $corner_lib($corner)] $cell_derate
        ocv_liberty $sram_lib $work/[file tail $sram_lib] $sram_derate
        set corner_lib($corner) $work/[file tail $corner_lib($corner)]
        set sram_lib $work/[file tail $sram_lib]

        # Sign-off derates wire delays as well, which write_timing_model also sets aside: the
        # late paths read the extraction with every resistance scaled by 1 + derate and the early
        # paths by 1 - derate. That scales each wire's RC delay, and also the slew that the wire
        # passes on, so it is close to the SDC's net derate without being the same; the Liberty
        # against flat table measures what is left.
        set spef_late $work/final.$corner.late.spef
        set spef_early $work/final.$corner.early.spef
        scaled_spef $spef $spef_late [expr {1.0 + $net_derate}]
        scaled_spef $spef $spef_early [expr {1.0 - $net_derate}]
        proc read_kit_scenes {modes} {
            upvar #0 spef_late late spef_early early
            set ::modes $modes
            set ::sdc_unmatched {}
            read_spef -name $late $late
            read_spef -name $early $early
            foreach mode $modes {
                read_mode_sdc $mode
            }
            foreach mode $modes {
                foreach corner $::corners {
                    define_scene ${mode}_$corner -mode $mode -liberty [list $::corner_lib($corner) $::sram_lib] \
                        -spef_min $early -spef_max $late
                }
            }
        }

        set corners $corner
        open_stage views_$mode.$pvt final $mode
        set_propagated_clock [all_clocks]
        set ::clock_tree_built 1
        sta::set_cmd_scene [sta::find_scene ${mode}_$corner]
        read_mode_sdc $mode
        set_operating_conditions -analysis_type on_chip_variation -min ocv_early -max ocv_late

        set library ${design}_${mode}_$pvt
        write_timing_model -scene ${mode}_$corner -library_name $library -cell_name $design $work/model.lib
        set comment "$design, mode $mode at $pvt, [file tail $spef];"
        append comment " OCV derates included (cells $cell_derate, SRAM $sram_derate, wire resistance $net_derate)"
        finish_model $work/model.lib $views_dir/lib/$design.$mode.$pvt.lib $library $comment
        puts "views: timing model $library written"
    }
    default {
        fail "unknown step $step"
    }
}
