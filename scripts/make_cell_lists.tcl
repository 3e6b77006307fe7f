#!/usr/bin/env tclsh
# Writes flow/cells/*.txt from the installed sky130_fd_sc_hd kit

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set prefix sky130_fd_sc_hd__
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set root [file dirname [file dirname [file normalize [info script]]]]

# Liberty reader
# Returns {cell {pins {pin {direction D function F max_capacitance C}} sequential 0|1}} for the top-level
# pins of each cell; test_cell groups and pg_pins are skipped.
proc read_liberty {path} {
    set cells {}
    set depth 0
    set cell ""
    set pin ""
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set cell $name
            set cell_depth $depth
            dict set cells $cell [dict create pins {} sequential 0]
        } elseif {$cell ne "" && $depth == $cell_depth + 1} {
            if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set pin $name
                dict set cells $cell pins $pin [dict create direction "" function "" max_capacitance ""]
            } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
                dict set cells $cell sequential 1
            }
        } elseif {$pin ne "" && $depth == $cell_depth + 2} {
            if {[regexp {^\s*(direction|function|max_capacitance)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
                dict set cells $cell pins $pin $key [string trim $value]
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$cell ne "" && $depth <= $cell_depth + 1} { set pin "" }
        if {$cell ne "" && $depth <= $cell_depth} { set cell "" }
    }
    close $channel
    return $cells
}

proc pins_of {cells cell direction} {
    set found {}
    dict for {pin attributes} [dict get $cells $cell pins] {
        if {[dict get $attributes direction] eq $direction} { lappend found $pin }
    }
    return $found
}

proc is_buffer {cells cell} {
    if {![dict exists $cells $cell]} { return 0 }
    set inputs [pins_of $cells $cell input]
    set outputs [pins_of $cells $cell output]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} { return 0 }
    set function [dict get $cells $cell pins [lindex $outputs 0] function]
    return [expr {[string map {( "" ) ""} $function] eq [lindex $inputs 0]}]
}

proc is_tie {cells cell} {
    if {![dict exists $cells $cell]} { return 0 }
    set outputs [pins_of $cells $cell output]
    if {[llength [pins_of $cells $cell input]] || ![llength $outputs]} { return 0 }
    foreach pin $outputs {
        if {[dict get $cells $cell pins $pin function] ni {0 1}} { return 0 }
    }
    return 1
}

# Removal by group
# Each group is {reason patterns}; a cell goes with the first group whose pattern it matches.
proc remove {list_name cells groups} {
    global prefix
    set kept {}
    set removed {}
    foreach cell $cells {
        set reason ""
        foreach {group_reason patterns} $groups {
            foreach pattern $patterns {
                if {[string match $prefix$pattern $cell] || [string match $pattern $cell]} {
                    set reason $group_reason
                    break
                }
            }
            if {$reason ne ""} break
        }
        if {$reason eq ""} {
            lappend kept $cell
        } else {
            dict lappend removed $reason $cell
        }
    }
    puts "$list_name: [llength $kept] of [llength $cells] kept"
    dict for {reason names} $removed {
        puts "  removed [llength $names], $reason: [string map [list $prefix ""] $names]"
    }
    return [list $kept [concat {*}[dict values $removed]]]
}

# Liberty at the three sign-off corners
foreach corner $corners {
    set liberty($corner) [read_liberty $kit/lib/${prefix}$corner.lib]
}
set all_cells {}
foreach corner $corners {
    set all_cells [lsort -unique [concat $all_cells [dict keys $liberty($corner)]]]
}
set typical $liberty(tt_025C_1v80)

set incomplete {}
foreach cell $all_cells {
    foreach corner $corners {
        if {![dict exists $liberty($corner) $cell]} {
            lappend incomplete $cell
            break
        }
    }
}

# LEF macros and classes
set lef {}
set channel [open $kit/lef/sky130_fd_sc_hd.lef]
while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        dict set lef $macro [dict create class "" signal_pins 0]
    } elseif {[regexp {^  CLASS\s+([^;]+);} $line -> class]} {
        dict set lef $macro class [string trim $class]
    } elseif {[regexp {^\s+USE\s+(SIGNAL|CLOCK)\s*;} $line]} {
        dict set lef $macro signal_pins [expr {[dict get $lef $macro signal_pins] + 1}]
    }
}
close $channel

# Dont-use
set dont_use_groups [list \
    "no Liberty at every sign-off corner" $incomplete \
    "probe points, with metal shapes on every layer" {probe_p_* probec_p_*} \
    "power-domain cells (isolation, level shift, keep-alive rail) for a block with one supply" {lpflow_*} \
    "spare-cell macro, not a gate" {macro_sparecell} \
    "drive 0, the weakest, with 10 to 60 fF of max_capacitance at ss" {*_0} \
]
lassign [remove dont_use $all_cells $dont_use_groups] usable dont_use

# Clock-tree buffers
set clock_family {}
foreach cell $all_cells {
    if {[is_buffer $typical $cell] && [string match *clkbuf* $cell] && ![string match *dlybuf* $cell]} {
        lappend clock_family $cell
    }
}
set clock_groups [list \
    "dont-use" $dont_use \
    "weak drive, over 150 ps of slew at tt into 30 fF, less than one leaf cluster" {clkbuf_1 clkbuf_2} \
]
lassign [remove clock_buffers $clock_family $clock_groups] clock_buffers

# Clock delay and trim cells
# Delay chains and trimmed leaf buffers drive one cell or a few nearby clock pins, so the tree's
# weak sizes serve here.
set delay_groups [list \
    "dont-use" $dont_use \
    "drive 1, up to 0.13 ns later on routed wire than a trim had measured it" {clkbuf_1} \
]
lassign [remove clock_delay_cells $clock_family $delay_groups] clock_delay_cells

# The flow picks clock cells by the drive in their name (_2, _4 and so on), so that order must
# match the output pin's max_capacitance at tt.
set drive_failures {}
foreach cells [list $clock_buffers $clock_delay_cells] {
    set by_name {}
    set by_liberty {}
    foreach cell $cells {
        set output [lindex [pins_of $typical $cell output] 0]
        lappend by_name [list $cell [regsub {.*_} $cell ""]]
        lappend by_liberty [list $cell [dict get $typical $cell pins $output max_capacitance]]
    }
    set by_name [lmap pair [lsort -integer -index 1 $by_name] {lindex $pair 0}]
    set by_liberty [lmap pair [lsort -real -index 1 $by_liberty] {lindex $pair 0}]
    if {$by_name ne $by_liberty} {
        lappend drive_failures "drive order by name ($by_name) differs from max_capacitance at tt ($by_liberty)"
    }
}

# Hold-fix cells
set buffers {}
foreach cell $all_cells {
    if {[is_buffer $typical $cell]} { lappend buffers $cell }
}
set hold_groups [list \
    "dont-use" $dont_use \
    "clock buffers, kept for the tree" {clkbuf_*} \
    "drive 4 and up, area with little delay" {*_4 *_6 *_8 *_12 *_16} \
    "plain buffers, left to the wire and load repair so that every hold-list cell is a hold buffer" {buf_1 buf_2} \
    "over 0.8 ns at ss, a fifth of the trigger bus budget" {dlygate4sd3_1 clkdlybuf4s50_*} \
]
lassign [remove hold_cells $buffers $hold_groups] hold_cells

# Tie cells
set ties {}
foreach cell $all_cells {
    if {[is_tie $typical $cell]} { lappend ties $cell }
}
lassign [remove tie_cells $ties [list "dont-use" $dont_use]] tie_cells

# Filler cells
# The kit's spacers (fill and decap) come from the LEF; fill_* have no Liberty at any corner.
set spacers {}
dict for {macro attributes} $lef {
    if {[dict get $attributes class] eq "CORE SPACER"} { lappend spacers $macro }
}
lassign [remove fill_cells [lsort $spacers] [list "dont-use" $dont_use]] fill_cells

# Platform comparison, for reference only
set platform_dont_use {}
set channel [open $::env(FLOW_HOME)/platforms/sky130hd/config.mk]
set collecting 0
while {[gets $channel line] >= 0} {
    if {[regexp {^export DONT_USE_CELLS\s*\+?=(.*)$} $line -> rest]} {
        set collecting 1
        set line $rest
    }
    if {$collecting} {
        lappend platform_dont_use {*}[string map {\\ ""} $line]
        if {![string match {*\\} $line]} { set collecting 0 }
    }
}
close $channel
set only_platform {}
foreach cell $platform_dont_use {
    if {$cell ni $dont_use} { lappend only_platform $cell }
}
set only_ours {}
foreach cell $dont_use {
    if {$cell ni $platform_dont_use} { lappend only_ours $cell }
}
puts "platform dont-use: [llength $platform_dont_use], of which not here: [llength $only_platform] $only_platform"
puts "dont-use beyond the platform's: [string map [list $prefix ""] $only_ours]"

# Every listed cell at every corner
# A spacer is physical only, so it must be a LEF spacer with no signal pin instead.
set lists [dict create dont_use $dont_use clock_buffers $clock_buffers clock_delay_cells $clock_delay_cells \
    hold_cells $hold_cells tie_cells $tie_cells fill_cells $fill_cells]
set failures $drive_failures
dict for {name cells} $lists {
    if {![llength $cells]} { lappend failures "$name is empty" }
    foreach cell $cells {
        if {![dict exists $lef $cell]} {
            lappend failures "$name: $cell has no LEF macro"
            continue
        }
        set physical [expr {$name eq "fill_cells" && [dict get $lef $cell class] eq "CORE SPACER"
            && [dict get $lef $cell signal_pins] == 0}]
        foreach corner $corners {
            if {![dict exists $liberty($corner) $cell] && !$physical} {
                lappend failures "$name: $cell has no Liberty at $corner"
            }
        }
    }
}
if {[llength $failures]} {
    puts stderr [join $failures \n]
    exit 1
}

# Lists
file mkdir $root/flow/cells
dict for {name cells} $lists {
    set channel [open $root/flow/cells/$name.txt w]
    puts $channel "# generated by scripts/make_cell_lists.tcl from the installed sky130_fd_sc_hd kit, do not edit"
    foreach cell [lsort $cells] { puts $channel $cell }
    close $channel
}
puts "wrote [join [lmap name [dict keys $lists] {string cat flow/cells/$name.txt}] {, }]"
