# Timing repair

# Hold repair draws only on the generated hold-cell list, so the larger buffers are kept from it
# for the step.
proc repair_hold {{margin ""}} {
    if {$margin eq ""} {
        set margin $::hold_margin
    }
    set keep_out {}
    set hold_cells [cell_list hold_cells]
    set dont_use [cell_list dont_use]
    foreach cell [get_lib_cells */${::cell_prefix}*] {
        set name [get_name $cell]
        if {[$cell is_buffer] && $name ni $hold_cells && $name ni $dont_use && $name ni $keep_out} {
            lappend keep_out $name
        }
    }
    set_dont_use $keep_out
    repair_timing -hold -hold_margin $margin
    unset_dont_use $keep_out
    stage_step "hold repaired"
}

# remove_fillers leaves the decap cells, which the legalizer cannot then move, so every cell of
# the fill list goes.
proc remove_fill {} {
    set fill [cell_list fill_cells]
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "fill and decap cells removed: $removed"
}

# The point {x y} (database units) moved out of the nearest edge of the macro box, offset um past
# the halo
proc beyond_macro_edge {box x y offset} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set nearest [lsearch $gaps [lindex [lsort -integer $gaps] 0]]
    set step [expr {round(($::macro_halo + $offset) * $dbu)}]
    switch $nearest {
        0 { set x [expr {[$box xMin] - $step}] }
        1 { set x [expr {[$box xMax] + $step}] }
        2 { set y [expr {[$box yMin] - $step}] }
        3 { set y [expr {[$box yMax] + $step}] }
    }
    return [list $x $y]
}

# Each SRAM output gets a buffer just outside the macro's halo in front of its pin. The macro's view
# gives its outputs no antenna diffusion and a 27.6 fF load limit, so a long wire from the pin
# itself needs many diodes at its far end and breaks that limit (run 06 at detailed route: 18
# diodes and 116 fF on one read data pin). Returns the number of buffers.
proc buffer_macro_outputs {buffer offset} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set added 0
    foreach inst [sram_insts] {
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pins {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend pins [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                }
            }
            if {[llength $pins] == 0} continue
            lassign [beyond_macro_edge $box {*}[iterm_centre $iterm] $offset] x y
            incr added
            insert_buffer -buffer_cell $buffer -load_pins $pins \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name macro_out_$added -net_name macro_out_$added
        }
    }
    puts "SRAM output buffers added: $added"
    return $added
}
