# Nemesia-ECAP floorplan: outline, macros, keep-outs, pins and taps
source [file dirname [info script]]/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}
open_stage floorplan ""
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [expr {[$found getWidth] / double($dbu)}]
    }
}

# outline
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site
source $platform_dir/make_tracks.tcl
set die_width [lindex $die_outline 2]
set die_height [lindex $die_outline 3]
lassign $core_outline core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
lassign [netlist_area [block_master_counts]] cell_area macro_area
set utilization_now [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# macro grid
# An SRAM's top edge goes 0.8 um above a multiple of 6.9 um, where its pins routed cleanly, so
# its y lies on the manufacturing grid rather than on a row; x stays on the site grid. Rows on
# this die only meet that rule every 60 to 90 um.
proc snap_x {target} {
    return [expr {$::core_x0 + ceil(($target - $::core_x0) / $::site_width - 1e-6) * $::site_width}]
}

proc snap_y {target height side} {
    set steps [expr {($target + $height - $::macro_top_offset) / $::macro_top_pitch}]
    set step [expr {$side eq "below" ? floor($steps + 1e-6) : $side eq "above" ? ceil($steps - 1e-6) : round($steps)}]
    return [expr {round(($step * $::macro_top_pitch + $::macro_top_offset - $height) * 1000) / 1000.0}]
}

proc place_sram {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set roles [sram_roles]
set master [[dict get $roles dl0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# delay lines
# North row in R0 under the trigger strip, south row in MX clear of the south edge, so that the
# tied port-1 pins that face south in MX can be reached from below.
set north_y [snap_y [expr {$core_y1 - $north_strip - $sram_height}] $sram_height below]
set south_y [snap_y [expr {$core_y0 + $south_gap}] $sram_height above]
set x [snap_x [expr {$core_x0 + $west_strip}]]
for {set column 0} {$column < 4} {incr column} {
    place_sram [dict get $roles dl$column] $x $north_y R0
    place_sram [dict get $roles dl[expr {$column + 4}]] $x $south_y MX
    lappend row_x $x
    set x [snap_x [expr {$x + $sram_width + $macro_spacing}]]
}
set row_x1 [expr {[lindex $row_x end] + $sram_width}]

# record buffer
# rb0 in R0 above rb1 in MX at the east end of the band, so both write ports face the channel
# between them. The pair is centred in the band, the gap a whole number of 6.9 um steps.
set band_y0 [expr {$south_y + $sram_height}]
set band_y1 $north_y
set band_centre [expr {($band_y0 + $band_y1) / 2}]
set buffer_x [snap_x [expr {$core_x1 - $east_strip - $sram_width}]]
set pair_pitch [expr {round(($sram_height + $buffer_gap) / $macro_top_pitch) * $macro_top_pitch}]
set rb1_y [snap_y [expr {$band_centre - $pair_pitch / 2 - $sram_height / 2}] $sram_height nearest]
set rb0_y [expr {$rb1_y + $pair_pitch}]
place_sram [dict get $roles rb0] $buffer_x $rb0_y R0
place_sram [dict get $roles rb1] $buffer_x $rb1_y MX

# keep-outs
# The halos have no rows, so legalization clears them; the global placer may still leave a few
# cells at the SRAM pins inside them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The strip under the south row is left to the routes of its tied port-1 pins, so its rows end
# east of the row.
set strip_x1 [expr {round([snap_x [expr {$row_x1 + $macro_halo}]] * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > round($south_y * $dbu) || [$box xMin] >= $strip_x1} continue
    set site_master [$row getSite]
    set sites [expr {([$box xMax] - $strip_x1) / [$site_master getWidth]}]
    if {$sites > 0} {
        odb::dbRow_create $block [$row getName]_east $site_master $strip_x1 [$box yMin] [$row getOrient] \
            [$row getDirection] $sites [$site_master getWidth]
    }
    odb::dbRow_destroy $row
}

# The channels between delay lines carry the trigger distribution and the port-0 wires, so the
# placer keeps logic out of them unless legalization needs the room.
for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {[lindex $row_x $column] + $sram_width + $macro_halo}]
    set x1 [expr {[lindex $row_x [expr {$column + 1}]] - $macro_halo}]
    foreach y [list $north_y $south_y] {
        set channel [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round(($y + $sram_height) * $dbu)}]]
        $channel setSoft
    }
}

# taps
set ::env(TAP_CELL_NAME) $tap_cell
source $platform_dir/tapcell.tcl

# pins
# Each group is spread evenly about its centre on the edge, on the pin layer's tracks.
proc pin_group {edge centre pitch names} {
    set count [llength $names]
    if {$edge in {west east}} {
        set layer $::pin_layer_horizontal
        set offset 0.34
        set track 0.68
    } else {
        set layer $::pin_layer_vertical
        set offset 0.23
        set track 0.46
    }
    set pitch [expr {max(1, round($pitch / $track)) * $track}]
    set first [expr {$centre + ($count - 1) * $pitch / 2.0}]
    set first [expr {$offset + round(($first - $offset) / $track) * $track}]
    set index 0
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "no port $name"
        }
        set along [expr {$first - $index * $pitch}]
        switch $edge {
            west {
                set location [list 0 $along]
            }
            east {
                set location [list $::die_width $along]
            }
            north {
                set along [expr {2 * $first - $along - ($count - 1) * $pitch}]
                set location [list $along $::die_height]
            }
        }
        set size [expr {$edge eq "north" ? {0.14 1.0} : {1.0 0.3}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "pins: %d on the %s edge from %.1f to %.1f um" $count $edge [expr {$first - ($count - 1) * $pitch}] $first]
}

proc bus {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ADC pins by channel, channels 0 to 3 beside the north half of the band and 4 to 7 beside the
# south half, in channel order from the top; clock and reset at the centre
set centre [expr {$die_height / 2}]
set clear 30.0
set half_top [expr {$band_y1 - $macro_halo}]
set half_bottom [expr {$band_y0 + $macro_halo}]
set slot [expr {($half_top - $centre - $clear) / 4}]
for {set channel 0} {$channel < 8} {incr channel} {
    set names [concat [bus adc_data [expr {14 * $channel + 13}] [expr {14 * $channel}]] [list "adc_ovr\[$channel\]"]]
    if {$channel < 4} {
        set slot_centre [expr {$half_top - ($channel + 0.5) * $slot}]
    } else {
        set slot_centre [expr {$centre - $clear - ($channel - 4 + 0.5) * ($centre - $clear - $half_bottom) / 4}]
    }
    pin_group west $slot_centre [expr {min(5.44, 0.8 * $slot / 15)}] $names
}
pin_group west $centre 5.44 {clk rst_n}

# trigger bus, centred on the north edge
pin_group north [expr {$die_width / 2}] 2.76 [concat trig_valid trig_sync [bus trig_data 71 0] trig_busy]

# east edge from the top: AHB-Lite with hclk in its middle, record link at the band centre,
# test ports at the south end
set link [concat [bus rec_data 63 0] rec_valid rec_ready]
set ahb [concat hresetn hsel [bus haddr 11 0] [bus htrans 1 0] hwrite [bus hsize 2 0] hready [bus hwdata 31 0] \
    hreadyout hresp [bus hrdata 31 0]]
set ahb [linsert $ahb [expr {[llength $ahb] / 2}] hclk]
set test [concat scan_en test_mode [bus scan_in 7 0] [bus scan_out 7 0]]
set link_pitch 5.44
set ahb_pitch 2.72
set test_pitch 2.72
pin_group east $band_centre $link_pitch $link
set ahb_centre [expr {$band_centre + [llength $link] * $link_pitch / 2 + 40 + [llength $ahb] * $ahb_pitch / 2}]
pin_group east $ahb_centre $ahb_pitch $ahb
pin_group east [expr {$core_y0 + 20 + [llength $test] * $test_pitch / 2}] $test_pitch $test

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place: $unplaced"
}

# report
set errors [macro_placement_errors]
set file [open $report_dir/floorplan.txt w]
puts $file [format "die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um at (%.2f %.2f)" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $core_x0 $core_y0]
puts $file [format "standard cells %.0f um2 with scan twins, macros %.0f um2, utilization %.2f%%" \
    $cell_area $macro_area [expr {100 * $utilization_now}]]
puts $file [format "north strip %.2f um, south gap %.2f um, band %.2f to %.2f um, record buffer gap %.2f um" \
    [expr {$core_y1 - $north_y - $sram_height}] [expr {$south_y - $core_y0}] $band_y0 $band_y1 \
    [expr {$rb0_y - $rb1_y - $sram_height}]]
dict for {role inst} $roles {
    set box [$inst getBBox]
    puts $file [format "%-4s %-60s %-3s (%.2f %.2f) top %.2f" $role [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach error $errors {
    puts $file "error: $error"
}
close $file
puts [exec cat $report_dir/floorplan.txt]
if {[llength $errors] > 0} {
    error "illegal macro placement"
}
save_stage
