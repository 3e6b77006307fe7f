# Global-route wire capacitance under the committed RC table against the extracted routed wires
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

proc fail {message} {
    puts "FAIL $::figure: $message"
    exit 1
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
lappend lines "and routed_pF the extracted total shared over the layers as the table's capacitance times the"
lappend lines "routed wire."
lappend lines ""
lappend lines [format "%-8s %-6s %10s %10s %11s %11s %8s" corner layer groute_mm routed_mm groute_pF routed_pF diff_pct]
set failures {}
foreach corner $corners {
    set scene [sta::find_scene func_$corner]
    set routed_model 0.0
    foreach metal $metals {
        set pf_per_um($metal) [expr {[est::layer_capacitance [$tech findLayer $metal] $scene] * 1e6}]
        set routed_model [expr {$routed_model + $pf_per_um($metal) * $routed_um($metal)}]
    }
    foreach metal $metals {
        set global_pf [expr {$pf_per_um($metal) * $global_um($metal)}]
        set routed_pf [expr {$extract($corner) / 1e3 * $pf_per_um($metal) * $routed_um($metal) / $routed_model}]
        lappend lines [format "%-8s %-6s %10.1f %10.1f %11.3f %11.3f %+8.1f" $corner $metal \
            [expr {$global_um($metal) / 1e3}] [expr {$routed_um($metal) / 1e3}] $global_pf $routed_pf \
            [expr {$routed_pf > 0 ? 100.0 * ($global_pf - $routed_pf) / $routed_pf : 0.0}]]
    }
    set error_pct [expr {100.0 * ($estimate($corner) - $extract($corner)) / $extract($corner)}]
    set error($corner) $error_pct
    lappend lines [format "%-8s %-6s %10.1f %10.1f %11.3f %11.3f %+8.1f" $corner total \
        [expr {[tcl::mathop::+ {*}[lmap metal $metals {set global_um($metal)}]] / 1e3}] \
        [expr {[tcl::mathop::+ {*}[lmap metal $metals {set routed_um($metal)}]] / 1e3}] \
        [expr {$estimate($corner) / 1e3}] [expr {$extract($corner) / 1e3}] $error_pct]
}
lappend lines ""
foreach corner $corners {
    set verdict [expr {abs($error($corner)) > $limit_pct ? "FAIL" : "PASS"}]
    lappend lines [format "%s %s: %s %+.1f%% (limit %.0f%%)" $verdict $figure $corner $error($corner) $limit_pct]
    if {$verdict eq "FAIL"} {
        lappend failures $corner
    }
}
file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {[llength $failures] > 0} {
    fail "[join $failures {, }] beyond $limit_pct% (report $report)"
}
