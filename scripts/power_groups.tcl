# Workload power of the final database by net group, and each channel's buses in two placements
set root_dir [file normalize [file dirname [info script]]/..]
source $root_dir/flow/nemesia_ecap/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}
source $root_dir/flow/nemesia_ecap/regions.tcl

proc fail {message} {
    puts "FAIL power_groups: $message"
    exit 1
}

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# inputs
set database [file normalize [setting POWER_DB $build_dir/final.odb]]
set spef [file normalize [setting POWER_SPEF $build_dir/final.typical.spef]]
set activity [file normalize [setting POWER_ACTIVITY $root_dir/build/signoff/$design/activity/activity.tcl]]
set kit_dir [file normalize [setting POWER_KIT $root_dir/build/kit]]
set output_dir [file normalize [setting POWER_OUT $report_dir/power]]
foreach path [list $database $spef $activity $kit_dir/$sram.lib $corner_lib(typical) $sdc(func)] {
    if {![file isfile $path]} {
        fail "no $path"
    }
}
if {![regexp {_(\d)v(\d\d)\.lib$} $corner_lib(typical) -> volts hundredths]} {
    fail "no supply voltage in the name of $corner_lib(typical)"
}
set supply [expr {$volts + $hundredths / 100.0}]
file mkdir $output_dir

# The SRAM's read data leaves on a clock-to-output arc, across which the power engine carries no
# annotated activity, so the read nets and the buffers behind them would count as idle. This copy
# drops those arcs, which makes the outputs start points that take their own annotation.
set file [open $kit_dir/$sram.lib]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_output 0
set skip_depth 0
set dropped 0
foreach line $lines {
    if {$skip_depth > 0} {
        incr skip_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    if {[regexp {^\s*pin\s*\(\s*dout} $line]} {
        set in_output 1
    } elseif {$in_output && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set skip_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        set in_output 0
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped != 2} {
    fail "found $dropped read arcs in $kit_dir/$sram.lib, expected 2 (dout0 and dout1)"
}
set sram_power_lib $output_dir/$sram.power.lib
set file [open $sram_power_lib w]
puts $file [join $kept "\n"]
close $file

# design, parasitics, clocks, board and workload
read_liberty $corner_lib(typical)
read_liberty $sram_power_lib
read_db $database
read_spef $spef
set file [open $sdc(func)]
set board_lines {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^(create_clock|set_driving_cell|set_load)\s} $line]} {
        lappend board_lines $line
    }
}
close $file
if {![regexp {create_clock} $board_lines] || ![regexp {set_driving_cell} $board_lines]} {
    fail "no clocks or board drivers in $sdc(func)"
}
foreach line $board_lines {
    eval $line
}
set_propagated_clock [all_clocks]
namespace eval ::so {}
source $activity

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]

# Every pin must carry the workload's activity. Clock pins in front of the first gate take the
# clock's own rate, which equals the annotated one.
set origins [dict create]
set unannotated {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin ni {user clock}} {
            lappend unannotated [get_full_name $pin]
        }
    }
}
puts "power_groups: activity origins $origins"
if {![dict exists $origins user] || [llength $unannotated] > 0} {
    fail "[llength $unannotated] pins without workload activity from $activity, e.g. [lrange $unannotated 0 2]"
}

proc sta_net {net} {
    return [sta::find_net [$net getName]]
}

proc pin_density {pin} {
    return [lindex [get_property $pin activity] 0]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Routed length in database units, from the points of the net's wire
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous ""
    array set point {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_PATH} {
            set previous ""
        } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                $::odb::dbWireDecoder_VWIRE]} {
            set id [$decoder getJunctionValue]
            set previous [expr {[info exists point($id)] ? $point($id) : ""}]
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$previous ne ""} {
                set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            }
            set previous [list $x $y]
            set point([$decoder getJunctionId]) $previous
        }
    }
    return $length
}

proc is_repeater {inst} {
    return [expr {[passing_input $inst] ne "" && [$inst findITerm GCLK] eq "NULL"}]
}

# First cell or input port in front of a net, through buffers and inverters
proc root_driver {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return $driver
        }
        set net [[passing_input $inst] getNet]
    }
    return ""
}

proc nets_below {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [passing_input $inst] eq $iterm} {
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend found {*}[nets_below [$output getNet]]
            }
        }
    }
    return $found
}

proc nets_above {iterm} {
    set found {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lappend found $net
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} break
        set net [[passing_input [$driver getInst]] getNet]
    }
    return $found
}

proc is_tie {net} {
    set root [root_driver $net]
    return [expr {$root ne "" && [string match *ITerm* $root]
        && [[[$root getInst] getMaster] getName] in $::pad_masters}]
}

# clock network, from the clock ports through buffers, inverters and clock gates
set pending {}
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
        fail "no clock port $clock"
    }
    lappend pending [$bterm getNet]
}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[info exists group($net)]} continue
    set group($net) clock
    set net_channel($net) ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[passing_input $inst] eq $iterm} {
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# SRAM buses, up from each input pin and down from each output pin
set roles [sram_roles]
dict for {role inst} $roles {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match clk* $pin]} continue
        set channel ""
        if {[string match dl* $role]} {
            set channel [string range $role 2 end]
            set name [expr {[$iterm isInputSignal] ? "write" : "read"}]
        } elseif {[$iterm isOutputSignal] || [regexp {^(addr1|csb1)} $pin]} {
            set name link
        } else {
            set name trunk
        }
        set bus_nets [expr {[$iterm isInputSignal] ? [nets_above $iterm] : [nets_below [$iterm getNet]]}]
        foreach net $bus_nets {
            if {[info exists group($net)] || [is_tie $net]} continue
            set group($net) $name
            set net_channel($net) $channel
        }
    }
}

# cell labels by unit, for the remaining nets and the channel centroids
array set label [label_instances $region_max_pins $region_rounds $region_agreement]

# the remaining nets, by the first cell or port in front of them
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
    if {[info exists group($net)]} continue
    set channel ""
    set root [root_driver $net]
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
    }
    if {$root eq ""} {
        set name rest
    } elseif {[string match *BTerm* $root]} {
        set port [$root getName]
        if {[regexp {^adc_data\[(\d+)\]} $port -> bit]} {
            set name adc_pins
            set channel [expr {$bit / 14}]
        } elseif {[regexp {^adc_ovr\[(\d+)\]} $port -> channel]} {
            set name adc_pins
        } elseif {[string match trig_* $port]} {
            set name trigger
        } elseif {[string match h* $port]} {
            set name ahb
        } elseif {$port eq "rec_ready"} {
            set name link
        } else {
            set name rest
        }
    } else {
        set inst [$root getInst]
        set inst_name [$inst getName]
        if {![regexp {^channel_slice\\?\[(\d)\\?\]\.} $inst_name -> channel] && [info exists label($inst)]} {
            regexp {^ch(\d)$} $label($inst) -> channel
        }
        if {[regexp {^adc_data_port\\?\[(\d+)} $inst_name -> bit]} {
            set name adc
            set channel [expr {$bit / 14}]
        } elseif {[regexp {^adc_ovr_port\\?\[(\d+)} $inst_name -> channel]} {
            set name adc
        } elseif {[regexp {^channel_slice\\?\[\d\\?\]\.sample_(data|ovr|sync)} $inst_name]} {
            set name adc
        } elseif {[regexp {^(trig_\w+_port|u_trigger_rx\.(stage_|channel_group))} $inst_name]
                  || [lsearch -glob $ports trig_busy] >= 0} {
            set name trigger
            set channel ""
        } elseif {[regexp {\.u_packer\.pk_} $inst_name]} {
            set name trunk
        } elseif {[regexp {^u_commit\.pk_grant\\?\[(\d)} $inst_name -> channel]} {
            set name trunk
        } elseif {[regexp {^u_link_out\.} $inst_name] || [lsearch -glob $ports rec_*] >= 0} {
            set name link
            set channel ""
        } elseif {[regexp {^(u_ahb_regs|u_cfg_cdc)\.} $inst_name] || [lsearch -glob $ports h*] >= 0} {
            set name ahb
            set channel ""
        } elseif {$channel ne ""} {
            set name channel
        } else {
            set name rest
        }
    }
    set group($net) $name
    set net_channel($net) $channel
}

proc add {key field value} {
    global sum
    if {![info exists sum($key,$field)]} {
        set sum($key,$field) 0.0
    }
    set sum($key,$field) [expr {$sum($key,$field) + $value}]
}

proc total {key field} {
    global sum
    return [expr {[info exists sum($key,$field)] ? $sum($key,$field) : 0.0}]
}

# per net: length, capacitance, toggle rate and switching power at the driver
set switching_factor [expr {0.5 * $supply * $supply}]
set block_switching 0.0
set board_switching 0.0
set tsv [open $output_dir/power_nets.tsv w]
puts $tsv [join {net group channel root driver cell loads routed_um hpwl_um cap_ff wire_ff toggles_per_s
    switching_mw in_block} \t]
foreach net $nets {
    set driver [net_driver $net]
    set pin NULL
    set driver_name -
    set cell -
    set in_block 1
    if {$driver ne ""} {
        set pin [sta_pin $driver]
        set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set cell [[[$driver getInst] getMaster] getName]
    } else {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set pin [sta::find_pin [$bterm getName]]
                set driver_name [$bterm getName]
                set cell port
                set in_block 0
            }
        }
    }
    set density [expr {$pin ne "NULL" ? [pin_density $pin] : 0.0}]
    set xs {}
    set ys {}
    set loads 0
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [centre [$bterm getBBox]] x y
        lappend xs $x
        lappend ys $y
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    set hpwl 0.0
    if {[llength $xs] > 1} {
        set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    set routed [expr {[routed_length $net] / $dbu}]
    set timing_net [sta_net $net]
    if {$timing_net eq "NULL"} {
        fail "net [$net getName] is not in the timing network"
    }
    set cap [expr {[$timing_net capacitance $scene max] * 1e15}]
    set wire [expr {[$timing_net wire_capacitance $scene max] * 1e15}]
    set switching [expr {$switching_factor * $cap * 1e-15 * $density * 1e3}]
    if {$in_block} {
        set block_switching [expr {$block_switching + $switching}]
    } else {
        set board_switching [expr {$board_switching + $switching}]
    }
    set keys [list $group($net)]
    if {$net_channel($net) ne ""} {
        lappend keys $group($net).$net_channel($net)
    }
    if {$group($net) ne "clock"} {
        lappend keys signal
    }
    foreach key $keys {
        add $key nets 1
        add $key routed $routed
        add $key hpwl $hpwl
        add $key wire $wire
        add $key toggles $density
        add $key [expr {$in_block ? "switching" : "board"}] $switching
    }
    set root [root_driver $net]
    set root_name [expr {$root eq "" ? "-" : [string match *BTerm* $root] ? [$root getName] : [[$root getInst] getName]}]
    puts $tsv [join [list [$net getName] $group($net) $net_channel($net) $root_name $driver_name $cell $loads \
        [format %.2f $routed] [format %.2f $hpwl] [format %.3f $cap] [format %.3f $wire] \
        [format %.6g $density] [format %.6g $switching] $in_block] \t]
}
close $tsv

# cells by kind, with the tool's own power of each instance
set hold_cells [cell_list hold_cells]
set kinds {sram clock flop hold buffer logic physical}
set kind_title [dict create sram "SRAM macros" clock "clock tree buffers and gates" flop "flops" \
    hold "hold buffers" buffer "other buffers" logic "logic" physical "taps, fill and diodes"]
foreach inst [$block getInsts] {
    set timing_inst [sta::find_instance [$inst getName]]
    if {$timing_inst eq "NULL" || [$timing_inst liberty_cell] eq "NULL"} continue
    lassign [sta::instance_power $timing_inst $scene] internal switching leakage
    set master [$inst getMaster]
    set name [$master getName]
    set output [output_iterm $inst]
    set output_net [expr {$output ne "" ? [$output getNet] : "NULL"}]
    if {[$master isBlock]} {
        set kind sram
    } elseif {$output eq ""} {
        set kind physical
    } elseif {$output_net ne "NULL" && $group($output_net) eq "clock"} {
        set kind clock
    } elseif {[regexp {__((s|e|se)?df|dl[xr])} $name]} {
        set kind flop
    } elseif {$name in $hold_cells} {
        set kind hold
    } elseif {[is_repeater $inst] && [regexp {__(buf|clkbuf)_} $name]} {
        set kind buffer
    } else {
        set kind logic
    }
    foreach key [list cell.$kind cell.all] {
        add $key count 1
        add $key internal [expr {$internal * 1e3}]
        add $key switching [expr {$switching * 1e3}]
        add $key leakage [expr {$leakage * 1e3}]
    }
}
set tool_switching [total cell.all switching]
if {$tool_switching <= 0 || abs($block_switching - $tool_switching) > 0.005 * $tool_switching} {
    fail [format "switching by net %.3f mW against %.3f mW by instance" $block_switching $tool_switching]
}

# Channel buses in two placements of the channel logic as a whole: (a) at its own SRAM's port-0 pin
# edge, (b) at the centroid of its cells in this database. Each bit runs Manhattan from that point
# to its own pin, its source register, or the arbiter. The wire capacitance per um is this
# database's own average over signal nets unless POWER_WIRE_CAP (fF per um) is given.
set wire_cap [setting POWER_WIRE_CAP [format %.3f [expr {[total signal wire] / [total signal routed]}]]]

foreach inst [$block getInsts] {
    set by_name([regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]) $inst
}

proc register_bit {name} {
    global by_name
    if {![info exists by_name($name)]} {
        fail "no register $name"
    }
    set inst $by_name($name)
    return [list [sta_pin [output_iterm $inst]] [centre [$inst getBBox]]]
}

set boxes {}
foreach role {rb0 rb1} {
    lappend boxes [[dict get $roles $role] getBBox]
}
lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] lower upper
set arbiter [list [expr {min([$lower xMin], [$upper xMin]) / $dbu - $macro_halo}] \
    [expr {([$lower yMax] + [$upper yMin]) / 2.0 / $dbu}]]
set points {}
foreach name [array names by_name u_commit.*] {
    lappend points [centre [$by_name($name) getBBox]]
}
set arbiter_built [centroid $points]

for {set channel 0} {$channel < 8} {incr channel} {
    set edge_points {}
    foreach iterm [[dict get $roles dl$channel] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || ![regexp {^(din0|dout0|addr0|csb0|web0)} $pin]
            || [is_tie [$iterm getNet]]} continue
        set bus [expr {[$iterm isInputSignal] ? "write" : "read"}]
        lappend bits($channel,$bus) [list [sta_pin $iterm] [centre [$iterm getBBox]]]
        lappend edge_points [centre [$iterm getBBox]]
    }
    set place(a,$channel) [centroid $edge_points]
    set points {}
    foreach {inst name} [array get label] {
        if {$name eq "ch$channel"} {
            lappend points [centre [$inst getBBox]]
        }
    }
    set place(b,$channel) [centroid $points]
    set labelled($channel) [llength $points]

    for {set bit 0} {$bit < 14} {incr bit} {
        set port adc_data\[[expr {14 * $channel + $bit}]\]
        lappend bits($channel,adc) [list [sta::find_pin $port] [centre [[$block findBTerm $port] getBBox]]]
    }
    set port adc_ovr\[$channel\]
    lappend bits($channel,adc) [list [sta::find_pin $port] [centre [[$block findBTerm $port] getBBox]]]

    set prefix u_trigger_rx.channel_group\[[expr {$channel / 4}]\]
    foreach {field width} {group_time 48 group_tag 16 group_sequence 32} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend bits($channel,trigger) [register_bit $prefix.$field\[$bit\]]
        }
    }
    lappend bits($channel,trigger) [register_bit $prefix.group_sync]
    lappend bits($channel,trigger) [register_bit $prefix.group_arm\[[expr {$channel % 4}]\]]
    for {set part 0} {$part < 4} {incr part} {
        for {set bit 0} {$bit < 12} {incr bit} {
            lappend bits($channel,trigger) [register_bit $prefix.now_part\[$part\].value\[$bit\]]
        }
    }

    set prefix channel_slice\[$channel\].u_channel.u_packer
    foreach name {pk_valid pk_first pk_record_last pk_truncated} {
        lappend bits($channel,trunk) [register_bit $prefix.$name]
    }
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend bits($channel,trunk) [register_bit $prefix.pk_word\[$bit\]]
    }
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend bits($channel,trunk) [register_bit $prefix.pk_index\[$bit\]]
    }
    lappend bits($channel,trunk) [register_bit u_commit.pk_grant\[$channel\]]
}

# A group's distribution registers serve four channels, so in (a) they stand at the centroid of
# those channels' pin edges, and in (b) where this database has them.
for {set index 0} {$index < 2} {incr index} {
    set points {}
    for {set channel [expr {4 * $index}]} {$channel < 4 * $index + 4} {incr channel} {
        lappend points $place(a,$channel)
    }
    set source(a,$index) [centroid $points]
    set points {}
    foreach name [array names by_name u_trigger_rx.channel_group\\\[$index\\\].*] {
        lappend points [centre [$by_name($name) getBBox]]
    }
    set source(b,$index) [centroid $points]
}

set buses {adc write read trigger trunk}
set bus_title [dict create adc "ADC samples in" write "SRAM write" read "SRAM read" \
    trigger "trigger distribution" trunk "commit trunk"]
set tsv [open $output_dir/power_buses.tsv w]
puts $tsv [join {channel bus bits toggles_per_bit length_a_um length_b_um mw_a mw_b} \t]
for {set channel 0} {$channel < 8} {incr channel} {
    foreach bus $buses {
        set toggles 0.0
        foreach placement {a b} {
            set length($placement) 0.0
            set power($placement) 0.0
        }
        foreach bit $bits($channel,$bus) {
            lassign $bit pin position
            set density [pin_density $pin]
            set toggles [expr {$toggles + $density}]
            foreach placement {a b} {
                switch $bus {
                    trigger {
                        set far $source($placement,[expr {$channel / 4}])
                    }
                    trunk {
                        set far $arbiter
                    }
                    default {
                        set far $position
                    }
                }
                set run [distance $place($placement,$channel) $far]
                set length($placement) [expr {$length($placement) + $run}]
                set power($placement) [expr {$power($placement)
                    + $switching_factor * $density * $run * $wire_cap * 1e-15 * 1e3}]
            }
        }
        set count [llength $bits($channel,$bus)]
        set bus_bits($channel,$bus) $count
        set bus_toggles($channel,$bus) [expr {$toggles / $count}]
        foreach placement {a b} {
            add choice.$channel $placement $power($placement)
            set bus_power($channel,$bus,$placement) $power($placement)
            set bus_length($channel,$bus,$placement) [expr {$length($placement) / $count}]
        }
        puts $tsv [join [list $channel $bus $count [format %.4g [expr {$toggles / $count}]] \
            [format %.0f $bus_length($channel,$bus,a)] [format %.0f $bus_length($channel,$bus,b)] \
            [format %.4f $power(a)] [format %.4f $power(b)]] \t]
    }
}
close $tsv

# report
set group_names {clock write read adc_pins adc trigger trunk link ahb channel rest}
set group_title [dict create clock "clock network" write "SRAM write buses" read "SRAM read buses" \
    adc_pins "ADC pins to port registers" adc "ADC samples, port registers to channels" \
    trigger "trigger distribution, pins to windows" trunk "commit trunk, packers to record buffer" \
    link "record buffer read and link output" ahb "AHB and configuration" \
    channel "inside the channels" rest "rest"]
set report [open $output_dir/power_groups.txt w]
puts $report "Workload power by net group"
puts $report "database $database"
puts $report "parasitics $spef"
puts $report "activity $activity"
puts $report "Liberty $corner_lib(typical) and $sram_power_lib at $supply V"
puts $report [format "instances: internal %.2f mW, switching %.2f mW, leakage %.2f mW, total %.2f mW" \
    [total cell.all internal] $tool_switching [total cell.all leakage] \
    [expr {[total cell.all internal] + $tool_switching + [total cell.all leakage]}]]
puts $report [format "nets: switching %.2f mW inside the block, %.2f mW on nets driven by input ports" \
    $block_switching $board_switching]
puts $report ""
puts $report [format "%-44s %6s %9s %9s %9s %7s %9s" group nets "routed mm" "HPWL mm" "Mtgl/s" "fF/um" "mW"]
proc group_line {report title key} {
    set count [total $key nets]
    set routed [total $key routed]
    puts $report [format "%-44s %6d %9.1f %9.1f %9.2f %7.3f %9.3f" $title [expr {int($count)}] \
        [expr {$routed / 1e3}] [expr {[total $key hpwl] / 1e3}] \
        [expr {$count > 0 ? [total $key toggles] / $count / 1e6 : 0}] \
        [expr {$routed > 0 ? [total $key wire] / $routed : 0}] [total $key switching]]
}
foreach name $group_names {
    group_line $report [dict get $group_title $name] $name
    if {$name in {write read adc_pins adc trunk channel}} {
        for {set channel 0} {$channel < 8} {incr channel} {
            group_line $report "  channel $channel" $name.$channel
        }
    }
}
puts $report [format "%-44s %54.3f" "input port nets, driven from outside" $board_switching]
puts $report ""
puts $report [format "%-30s %7s %9s %9s %9s %9s" "cells" count "int mW" "sw mW" "leak mW" "total mW"]
foreach kind $kinds {
    set key cell.$kind
    puts $report [format "%-30s %7d %9.3f %9.3f %9.3f %9.3f" [dict get $kind_title $kind] \
        [expr {int([total $key count])}] [total $key internal] [total $key switching] [total $key leakage] \
        [expr {[total $key internal] + [total $key switching] + [total $key leakage]}]]
}
puts $report ""
puts $report [format "Channel buses at %.3f fF/um: (a) at the SRAM's pin edge, (b) at the centroid of the channel's cells" \
    $wire_cap]
puts $report [format "arbiter at %.0f %.0f um (commit registers built at %.0f %.0f um)" {*}$arbiter {*}$arbiter_built]
for {set channel 0} {$channel < 8} {incr channel} {
    puts $report [format "channel %d: (a) %.0f %.0f um, (b) %.0f %.0f um over %d cells" $channel \
        {*}$place(a,$channel) {*}$place(b,$channel) $labelled($channel)]
}
foreach index {0 1} {
    puts $report [format "distribution group %d: (a) %.0f %.0f um, (b) %.0f %.0f um" $index \
        {*}$source(a,$index) {*}$source(b,$index)]
}
puts $report [format "%-8s %-22s %5s %9s %9s %9s %8s %8s" channel bus bits "Mtgl/bit" "(a) um" "(b) um" \
    "(a) mW" "(b) mW"]
for {set channel 0} {$channel < 8} {incr channel} {
    foreach bus $buses {
        puts $report [format "%-8d %-22s %5d %9.2f %9.0f %9.0f %8.4f %8.4f" $channel \
            [dict get $bus_title $bus] $bus_bits($channel,$bus) [expr {$bus_toggles($channel,$bus) / 1e6}] \
            $bus_length($channel,$bus,a) $bus_length($channel,$bus,b) \
            $bus_power($channel,$bus,a) $bus_power($channel,$bus,b)]
    }
}
puts $report ""
puts $report [format "%-8s %9s %9s %9s  %s" channel "(a) mW" "(b) mW" "b - a" "less power"]
for {set channel 0} {$channel < 8} {incr channel} {
    set a [total choice.$channel a]
    set b [total choice.$channel b]
    puts $report [format "%-8d %9.3f %9.3f %9.3f  %s" $channel $a $b [expr {$b - $a}] \
        [expr {$a <= $b ? "(a) beside its SRAM" : "(b) in the band"}]]
}
close $report
puts "power_groups: report in $output_dir/power_groups.txt"
