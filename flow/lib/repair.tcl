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
