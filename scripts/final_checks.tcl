# Settings and steps shared by the checks of the final database
# A check sets check_name, the name in its FAIL lines, before it sources this file.
set root_dir [file normalize [file dirname [info script]]/..]
source $root_dir/flow/nemesia_ecap/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}

set modes_all {func shift}

proc fail {message} {
    puts "FAIL $::check_name: $message"
    exit 1
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc corner_name {corner} {
    if {![regexp {__(\w+)\.lib$} $::corner_lib($corner) -> name]} {
        fail "no corner name in $::corner_lib($corner)"
    }
    return $name
}

# sessions

# The final database at one corner and one mode, with that corner's SPEF and the mode's SDC, as the
# final timing check reads them. A session holds one corner and one mode, since with several corners
# loaded the latencies can mix them. The settings are PREFIX_CORNER, PREFIX_MODE, PREFIX_OUT and
# PREFIX_KIT, and the session's corner, mode, output, database, spef and scene are left as globals.
proc open_final_scene {prefix stage} {
    global corner mode output database spef scene corners scene_spef sram_lef sram_lib
    set corner [setting ${prefix}_CORNER ""]
    set mode [setting ${prefix}_MODE ""]
    set output [setting ${prefix}_OUT ""]
    if {$corner ni $::report_corners || $mode ni $::modes_all || $output eq ""} {
        fail "${prefix}_CORNER (one of $::report_corners), ${prefix}_MODE (func or shift) and ${prefix}_OUT are needed"
    }
    set kit_dir [file normalize [setting ${prefix}_KIT $::root_dir/build/kit]]
    set sram_lef $kit_dir/$::sram.lef
    set sram_lib $kit_dir/$::sram.lib
    set database $::build_dir/final.odb
    set spef $::build_dir/final.$corner.spef
    foreach path [list $database $spef $sram_lef $sram_lib $::sdc($mode)] {
        if {![file isfile $path]} {
            fail "no $path"
        }
    }
    file delete $output
    file mkdir $::build_dir/logs

    set corners [list $corner]
    set scene_spef($corner) $spef
    set scene ${mode}_$corner
    if {[catch {open_stage $stage final $mode} message]} {
        fail "reading $database, $spef and the $mode SDC stopped ($message)"
    }
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    sta::set_cmd_scene [sta::find_scene $scene]
    read_mode_sdc $mode
    if {[llength $::sdc_unmatched] > 0} {
        fail "SDC names that match nothing: [join $::sdc_unmatched {; }]"
    }
}

# Drivers that the SPEF leaves without parasitics fail the session. With drivers "clock" only those
# on a clock network count. Pins that drive nothing, such as the tree's dummy loads (clkload), have
# no parasitics to miss.
proc check_parasitics {{drivers all}} {
    set text [capture $::build_dir/logs/$::stage.$::scene.annotation.txt {
        report_parasitic_annotation -report_unannotated
    } 0]
    if {![regexp {Found (\d+) unannotated drivers} $text]} {
        fail "unread parasitic annotation report of $::spef"
    }
    set missing {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers} $name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "unread pin '$name' in the parasitic annotation report"
        }
        if {$drivers eq "clock" && ![sta::is_clock $pin]} continue
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        set drives [$edges has_next]
        $edges finish
        if {$drives} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        set kind [expr {$drivers eq "clock" ? "clock drivers" : "drivers"}]
        fail "[llength $missing] $kind without parasitics in $::spef, first [lindex $missing 0]"
    }
}

# A database read without timing, for counts
proc read_database {database output} {
    if {![file isfile $database]} {
        fail "no $database"
    }
    file delete $output
    if {[catch {read_db $database} message]} {
        fail "reading $database stopped ($message)"
    }
}

# A result goes through a part file, so that a session that stops leaves none.
proc write_result {path lines} {
    set file [open $path.part w]
    puts $file [join $lines "\n"]
    close $file
    file rename -force $path.part $path
    puts [join $lines "\n"]
}

# tables

# The tables list ss, tt and ff, so the flow must report at exactly those corners.
proc table_corners {} {
    set corners {slow typical fast}
    if {[lsort $corners] ne [lsort $::report_corners]} {
        fail "the table lists $corners, the flow reports at $::report_corners"
    }
    return $corners
}

proc read_result {path what} {
    if {![file isfile $path]} {
        fail "no $what ($path)"
    }
    set file [open $path]
    set text [string trim [read $file]]
    close $file
    return $text
}

# The fields of a session's scene line after its mode (corner name, database, SPEF, then any that the
# tail pattern captures), or none for another line. The scene must be of the mode that the file is
# named for, and its SPEF goes into the list of sources.
proc scene_fields {line path mode {tail ""}} {
    set fields [regexp -inline "^scene (\\S+) (\\S+) (\\S+) (\\S+)$tail\$" $line]
    if {[llength $fields] == 0} {
        return {}
    }
    lassign $fields -> line_mode name database spef
    if {$line_mode ne $mode} {
        fail "$path holds mode $line_mode"
    }
    dict set ::sources [file tail $spef] $name
    return [lrange $fields 2 end]
}

# A table's report, opened with its title and the SPEF that each session read
proc open_report {path title} {
    set file [open $path w]
    puts $file "$title of $::database, one openroad session for each corner and mode"
    puts $file "parasitics: [join [lmap {spef name} $::sources {expr {"$spef ($name)"}}] {, }]"
    return $file
}

# A target's row in the report, and its failure
proc judge {label limit measured pass} {
    lappend ::verdicts [list $label $limit $measured [expr {$pass ? "PASS" : "FAIL"}]]
    if {!$pass} {
        lappend ::failures "$label: $measured, limit $limit"
    }
}

# The targets' rows under their heading
proc write_targets {file heading format} {
    puts $file $heading
    puts $file [format $format target limit measured result]
    foreach verdict $::verdicts {
        puts $file [format $format {*}$verdict]
    }
}

# The report printed, then each failure, and the exit status
proc finish_report {path failures} {
    puts [exec cat $path]
    foreach failure $failures {
        puts "FAIL $::check_name: $failure"
    }
    if {[llength $failures] > 0} {
        exit 1
    }
}
