# Nemesia-ECAP power grid
source [file dirname [info script]]/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}
open_stage pdn floorplan

# supplies
# The SRAMs' vccd1 and vssd1 are the core supplies under other names.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid: met1 rails, met4 up, met5 across, block pins on met5
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# The met5 straps run on over each SRAM and drop onto the met4 sides of its vccd1 and vssd1 rings.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram -halo [list $macro_halo $macro_halo] \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# reach
# Every SRAM must take vias from the met5 straps on the met4 sides of both of its rings.
set block [ord::get_db_block]
set file [open $report_dir/pdn.txt w]
set unreached {}
foreach inst [sram_insts] {
    set counts {}
    foreach pin $sram_supply_pins net {VDD VSS} {
        set rings {}
        foreach shape [[$inst findITerm $pin] getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] eq "met4"} {
                lappend rings $rect
            }
        }
        set vias 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach rect $rings {
                    if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
                        incr vias
                    }
                }
            }
        }
        lappend counts "$pin $vias"
        if {$vias == 0} {
            lappend unreached "[$inst getName]/$pin"
        }
    }
    puts $file "[$inst getName]: [join $counts {, }] vias"
}
close $file
puts [exec cat $report_dir/pdn.txt]
if {[llength $unreached] > 0} {
    error "no strap reaches $unreached"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage
