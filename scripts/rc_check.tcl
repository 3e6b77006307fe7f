# Global-route wire capacitance under the committed RC table against the extracted routed wires,
# in total and per layer
set root_dir [file normalize [file dirname [info script]]/..]
source $root_dir/flow/nemesia_ecap/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}
set database [expr {[info exists ::env(RC_GROUTE_DB)] ? $::env(RC_GROUTE_DB) : "$build_dir/groute.odb"}]
set routed_nets [expr {[info exists ::env(RC_NETS)] ? $::env(RC_NETS) : "$build_dir/rc/final.nets.txt"}]
set table [expr {[info exists ::env(RC_TABLE)] ? $::env(RC_TABLE) : "$flow_dir/rc_table.tcl"}]
set report [expr {[info exists ::env(RC_REPORT)] ? $::env(RC_REPORT) : "$report_dir/rc_check.txt"}]
set limit_pct 10.0
set figure rc_wire_cap_error_pct
# Each layer is held to its share of the extraction as well, since the table is fitted layer by
# layer. A layer beyond this on a new extraction calls for a new fit (make rc-fit).
set layer_limit_pct 10.0
set layer_figure rc_layer_cap_error_pct

proc fail {message} {
    puts "FAIL $::figure: $message"
    exit 1
}

# Gaussian elimination with partial pivoting; an empty list for a singular system
proc solve {matrix vector} {
    set size [llength $vector]
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
                set pivot $row
            }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-12 * abs([lindex $matrix 0 0])} {
            return {}
        }
        foreach list {matrix vector} {
            set swap [lindex [set $list] $column]
            lset $list $column [lindex [set $list] $pivot]
            lset $list $pivot $swap
        }
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            for {set index $column} {$index < $size} {incr index} {
                lset matrix $row $index [expr {[lindex $matrix $row $index] - $factor * [lindex $matrix $column $index]}]
            }
            lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
        }
    }
    set result [lrepeat $size 0.0]
    for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
        set sum [lindex $vector $row]
        for {set index [expr {$row + 1}]} {$index < $size} {incr index} {
            set sum [expr {$sum - [lindex $matrix $row $index] * [lindex $result $index]}]
        }
        lset result $row [expr {$sum / [lindex $matrix $row $row]}]
    }
    return $result
}

foreach path [list $database $routed_nets $table] {
    if {![file exists $path]} {
        fail "no $path"
    }
}

# extracted nets
set file [open $routed_nets]
set header {}
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^# signal nets of (\S+):} $line -> routed_database] || [string match "#*" $line]} continue
    # Net names keep their backslashes, so lines are split on spaces, never read as Tcl lists.
    set fields [regexp -all -inline {\S+} $line]
    if {$header eq ""} {
        set header $fields
        if {[lindex $header 0] ne "net"} {
            fail "$routed_nets:$number: not a net table header"
        }
        continue
    }
    if {[llength $fields] != [llength $header]} {
        fail "$routed_nets:$number: [llength $fields] fields, the header has [llength $header]"
    }
    foreach value [lrange $fields 1 end] {
        if {![string is double -strict $value]} {
            fail "$routed_nets:$number: unreadable value '$value'"
        }
    }
    set extracted([lindex $fields 0]) [lrange $fields 1 end]
}
close $file
if {![info exists extracted]} {
    fail "$routed_nets holds no nets"
}
if {![info exists routed_database]} {
    fail "$routed_nets does not name its database"
}
# A make call with the database marked old (make -o) keeps a net file of an earlier database, as
# in run 12, whose own check read the two-round extraction.
if {[file exists $routed_database] && [file mtime $routed_database] > [file mtime $routed_nets]} {
    fail "$routed_nets is older than its database $routed_database"
}
foreach name [lrange $header 1 end] {
    set column($name) [expr {[lsearch $header $name] - 1}]
}
foreach corner $report_corners {
    if {![info exists column(${corner}_ff)]} {
        fail "$routed_nets has no $corner capacitance"
    }
}
set metals {}
lassign [split $signal_layers -] bottom top
set inside 0
foreach name [lrange $header 1 end] {
    if {$name eq $bottom} {
        set inside 1
    }
    if {$inside && [regexp {^met\d$} $name]} {
        lappend metals $name
    }
    if {$name eq $top} break
}

# Extracted capacitance per layer
# The extraction gives each net's total only. A least-squares fit of every net's capacitance to its
# routed wire per layer, each net weighted by the inverse of its length as scripts/rc_fit.py weights
# it, gives each layer a capacitance per um; a layer's share of the extraction is that times its
# routed wire.
set size [llength $metals]
foreach corner $report_corners {
    set normal($corner) [lrepeat $size [lrepeat $size 0.0]]
    set moment($corner) [lrepeat $size 0.0]
}
foreach name [array names extracted] {
    set values $extracted($name)
    set wire [lmap metal $metals {lindex $values $column($metal)}]
    set weight [expr {1.0 / max([tcl::mathop::+ {*}$wire], 1.0)}]
    foreach corner $report_corners {
        set capacitance [lindex $values $column(${corner}_ff)]
        for {set row 0} {$row < $size} {incr row} {
            set weighted [expr {$weight * [lindex $wire $row]}]
            if {$weighted == 0} continue
            lset moment($corner) $row [expr {[lindex $moment($corner) $row] + $weighted * $capacitance}]
            for {set index 0} {$index < $size} {incr index} {
                lset normal($corner) $row $index \
                    [expr {[lindex $normal($corner) $row $index] + $weighted * [lindex $wire $index]}]
            }
        }
    }
}
foreach corner $report_corners {
    set routed_fit($corner) [solve $normal($corner) $moment($corner)]
    if {[llength $routed_fit($corner)] != $size || [tcl::mathfunc::min {*}$routed_fit($corner)] <= 0} {
        fail "the extraction at $corner cannot be shared over $metals (fit '$routed_fit($corner)')"
    }
}

# global route, as the flow's check runs it
set corners $report_corners
read_kit_libs
read_db $database
set_mode func
foreach corner $corners {
    define_scene func_$corner -mode func -liberty [list $corner_lib($corner) $sram_lib]
}
if {[catch {source $table} message]} {
    fail "$table: $message"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion -critical_nets_percentage 0
estimate_parasitics -global_routing

# Nets are matched by name, since routing and its repair add and remove a few.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set only_global 0
set both 0
foreach corner $corners {
    set estimate($corner) 0.0
    set extract($corner) 0.0
}
foreach metal $metals {
    set global_um($metal) 0.0
    set routed_um($metal) 0.0
}
foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} continue
    set name [$db_net getName]
    if {![info exists extracted($name)]} {
        incr only_global
        continue
    }
    incr both
    set routed $extracted($name)
    unset extracted($name)
    set lengths [grt::route_layer_lengths $db_net]
    foreach corner $corners {
        set scene [sta::find_scene func_$corner]
        set estimate($corner) [expr {$estimate($corner) + [$net wire_capacitance $scene max] * 1e15}]
        set extract($corner) [expr {$extract($corner) + [lindex $routed $column(${corner}_ff)]}]
    }
    foreach metal $metals {
        set number [[$tech findLayer $metal] getNumber]
        set global_um($metal) [expr {$global_um($metal) + [lindex $lengths $number] / double($dbu)}]
        set routed_um($metal) [expr {$routed_um($metal) + [lindex $routed $column($metal)]}]
    }
}
if {$both == 0} {
    fail "no signal net of $database is in $routed_nets"
}
set only_routed [array size extracted]

# report
set lines {}
lappend lines "RC check of $table: global route of $database against the extraction of $routed_database"
lappend lines "$both signal nets in both, $only_global only globally routed, $only_routed only routed"
lappend lines "The total row gives the global-route estimate against the extracted wire capacitance, without"
lappend lines "pin capacitance. On a layer, groute_pF is the table's capacitance times the global-route wire,"
lappend lines "and routed_pF the layer's share of the extraction: its routed wire times the capacitance per um"
lappend lines "that a fit of the extracted nets to their routed wire gives it (fit_fF_um)."
lappend lines ""
lappend lines [format "%-8s %s" fit_fF_um [join [lmap metal $metals {format %8s $metal}] ""]]
foreach corner $corners {
    lappend lines [format "%-8s %s" $corner [join [lmap value $routed_fit($corner) {format %8.4f $value}] ""]]
}
lappend lines ""
lappend lines [format "%-8s %-6s %10s %10s %11s %11s %8s" corner layer groute_mm routed_mm groute_pF routed_pF diff_pct]
foreach corner $corners {
    set scene [sta::find_scene func_$corner]
    set routed_model 0.0
    foreach metal $metals fitted $routed_fit($corner) {
        set routed_model [expr {$routed_model + $fitted * $routed_um($metal)}]
    }
    set layer_error($corner) {}
    foreach metal $metals fitted $routed_fit($corner) {
        set pf_per_um [expr {[est::layer_capacitance [$tech findLayer $metal] $scene] * 1e6}]
        set global_pf [expr {$pf_per_um * $global_um($metal)}]
        set routed_pf [expr {$extract($corner) / 1e3 * $fitted * $routed_um($metal) / $routed_model}]
        if {$routed_pf <= 0} {
            fail "no routed $metal wire in the nets of both databases"
        }
        set difference [expr {100.0 * ($global_pf - $routed_pf) / $routed_pf}]
        lappend layer_error($corner) $metal $difference
        lappend lines [format "%-8s %-6s %10.1f %10.1f %11.3f %11.3f %+8.1f" $corner $metal \
            [expr {$global_um($metal) / 1e3}] [expr {$routed_um($metal) / 1e3}] $global_pf $routed_pf $difference]
    }
    set error_pct [expr {100.0 * ($estimate($corner) - $extract($corner)) / $extract($corner)}]
    set error($corner) $error_pct
    lappend lines [format "%-8s %-6s %10.1f %10.1f %11.3f %11.3f %+8.1f" $corner total \
        [expr {[tcl::mathop::+ {*}[lmap metal $metals {set global_um($metal)}]] / 1e3}] \
        [expr {[tcl::mathop::+ {*}[lmap metal $metals {set routed_um($metal)}]] / 1e3}] \
        [expr {$estimate($corner) / 1e3}] [expr {$extract($corner) / 1e3}] $error_pct]
}
lappend lines ""
set failures {}
foreach corner $corners {
    set verdict [expr {abs($error($corner)) > $limit_pct ? "FAIL" : "PASS"}]
    lappend lines [format "%s %s: %s %+.1f%% (limit %.0f%%)" $verdict $figure $corner $error($corner) $limit_pct]
    if {$verdict eq "FAIL"} {
        dict lappend failures $figure $corner
    }
}
foreach corner $corners {
    set over {}
    foreach {metal difference} $layer_error($corner) {
        if {abs($difference) > $layer_limit_pct} {
            lappend over $metal
        }
    }
    set verdict [expr {[llength $over] > 0 ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
        dict lappend failures $layer_figure "$corner [join $over /]"
    }
    lappend lines [format "%s %s: %s %s (limit %.0f%%)" $verdict $layer_figure $corner \
        [join [lmap {metal difference} $layer_error($corner) {format "%s %+.1f%%" $metal $difference}] ", "] \
        $layer_limit_pct]
}
file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
dict for {name over} $failures {
    set limit [expr {$name eq $figure ? $limit_pct : $layer_limit_pct}]
    puts "FAIL $name: [join $over {, }] beyond $limit% (report $report)"
}
if {[dict size $failures] > 0} {
    exit 1
}
