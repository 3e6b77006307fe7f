# Wire per layer of every signal net: routed, with its extracted parasitics at each RC corner, or global
set root_dir [file normalize [file dirname [info script]]/..]
source $root_dir/flow/nemesia_ecap/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}
set step [expr {[info exists ::env(RC_STEP)] ? $::env(RC_STEP) : "routed"}]
if {$step eq "routed"} {
    set database [expr {[info exists ::env(RC_ROUTED_DB)] ? $::env(RC_ROUTED_DB) : "$build_dir/final.odb"}]
    set output [expr {[info exists ::env(RC_NETS)] ? $::env(RC_NETS) : "$build_dir/rc/final.nets.txt"}]
} else {
    set database [expr {[info exists ::env(RC_GROUTE_DB)] ? $::env(RC_GROUTE_DB) : "$build_dir/groute.odb"}]
    set output [expr {[info exists ::env(RC_GLOBAL_NETS)] ? $::env(RC_GLOBAL_NETS) : "$build_dir/rc/groute.nets.txt"}]
}
if {![file exists $database]} {
    error "no database $database"
}

# The global router assigns layers differently once Liberty is read, so the global step reads the
# kit as the check does.
if {$step eq "global"} {
    set corners $report_corners
    read_kit_libs
}
read_db $database
if {$step eq "global"} {
    set_mode func
    foreach corner $corners {
        define_scene func_$corner -mode func -liberty [list $corner_lib($corner) $sram_lib]
    }
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# signal nets, routed ones only from a routed database
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ($step eq "global" || [$net getWire] ne "NULL")} {
        lappend nets $net
    }
}
if {[llength $nets] == 0} {
    error "$database has no [expr {$step eq "routed" ? "routed " : ""}]signal net"
}

# global route, as the flow's check runs it
if {$step eq "global"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $congestion_iterations -allow_congestion -critical_nets_percentage 0
}

# Routing and cut layers from li1 up, in the order of route_layer_lengths
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] >= [[$tech findLayer li1] getNumber]} {
        lappend layers $layer
    }
}
foreach net $nets {
    set lengths [expr {$step eq "routed" ? [drt::route_layer_lengths [$net getWire]] : [grt::route_layer_lengths $net]}]
    set values {}
    foreach layer $layers {
        set value [lindex $lengths [$layer getNumber]]
        lappend values [expr {[$layer getType] eq "ROUTING" ? [format %.3f [expr {$value / double($dbu)}]] : $value}]
    }
    set wire($net) $values
}

if {$step eq "routed"} {
    # The extraction rules hold no via resistance, and the database's cut resistances are whatever
    # the flow's set_layer_rc wrote. Sign-off gives each cut the kit's nominal value, so this does too.
    set kit_tech_lef $pdk_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    set file [open $kit_tech_lef]
    set text [read $file]
    close $file
    set cuts 0
    set type ""
    foreach line [split $text "\n"] {
        if {[regexp {^LAYER (\S+)} $line -> name]} {
            set type ""
        }
        regexp {^\s*TYPE (\S+)} $line -> type
        if {$type eq "CUT" && [regexp {^\s*RESISTANCE ([0-9.eE+-]+)} $line -> ohms]} {
            [$tech findLayer $name] setResistance $ohms
            puts "cut $name: $ohms ohm"
            incr cuts
        }
    }
    if {$cuts == 0} {
        error "no cut resistance read from $kit_tech_lef"
    }

    foreach corner $report_corners {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rc_rules($corner)
        foreach net $nets {
            lappend wire($net) [format %.6g [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]] \
                [format %.6g [$net getTotalResistance]]
        }
        puts "extracted at $corner with [file tail $rc_rules($corner)]"
    }
}

file mkdir [file dirname $output]
set file [open $output.tmp w]
if {$step eq "routed"} {
    puts $file "# signal nets of $database: routed wire per layer (um, or vias), extracted wire capacitance (fF) and resistance (ohm)"
} else {
    puts $file "# signal nets of $database: global-route wire per layer (um, or vias)"
}
set directions {}
foreach layer $layers {
    if {[$layer getType] eq "ROUTING"} {
        lappend directions [$layer getName] [$layer getDirection]
    }
}
puts $file "# directions $directions"
puts $file "# clock layers $clock_layers"
set header net
foreach layer $layers {
    lappend header [$layer getName]
}
if {$step eq "routed"} {
    foreach corner $report_corners {
        lappend header ${corner}_ff ${corner}_ohm
    }
}
puts $file [join $header " "]
foreach net $nets {
    puts $file "[$net getName] [join $wire($net) " "]"
}
close $file
file rename -force $output.tmp $output
puts "[llength $nets] $step signal nets written to $output"
