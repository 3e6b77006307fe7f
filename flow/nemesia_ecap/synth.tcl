# Nemesia-ECAP synthesis for sky130_fd_sc_hd at the slow corner
yosys -import
source [file dirname [info script]]/setup.tcl
source $root_dir/flow/lib/kit.tcl
file mkdir $report_dir

set dont_use {}
foreach cell [cell_list dont_use] {
    lappend dont_use -dont_use $cell
}
set tie_cell [lindex [cell_list tie_cells] 0]

# kit cells and the SRAM as black boxes
read_liberty -lib $corner_lib(slow)
read_liberty -lib $sram_lib

# RTL
foreach file [lsort [glob $rtl_dir/*.v]] {
    read_verilog -defer $file
}
hierarchy -check -top $design -chparam WINDOWS $windows

# Each unit is mapped on its own and flattened last. Flat synthesis merges equal registers
# across instances (the per-group trigger distribution and time copies would collapse into one
# flop driving the whole die), and timing closure relies on those copies.
# synth skips its own ABC pass and the kit's full-adder map, which give ripple adders at about
# 1.2 ns a bit at ss; adders take the Kogge-Stone prefix map, and one ABC pass maps for delay.
synth -top $design -noabc -extra-map $prefix_adder_map

# register names from the RTL
yosys splitnets
yosys rename -wire t:*DFF*

# flops, then logic for delay at the slow corner
# abc_area.script maps with map -D, buffering and sizing against the target below.
dfflibmap -liberty $corner_lib(slow) {*}$dont_use
opt
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $file "set_load 5"
close $file
abc -D $abc_target_ps -script $abc_script -liberty $corner_lib(slow) {*}$dont_use -constr $constraints
setundef -zero
opt_clean -purge

# cells per unit, over all instances of each unit's parameter variants, before flattening
set stat_file $build_dir/synth_units.json
tee -q -o $stat_file stat -json -liberty $corner_lib(slow) -liberty $sram_lib -top $design
package require json
set file [open $stat_file]
set modules [dict get [json::json2dict [read $file]] modules]
close $file
set instances [dict create "\\$design" 1]
for {set depth 0} {$depth < 12} {incr depth} {
    set counted [dict create "\\$design" 1]
    dict for {parent stats} $modules {
        if {![dict exists $instances $parent]} continue
        dict for {type count} [dict get $stats num_cells_by_type] {
            if {![dict exists $modules $type]} {
                set type "\\$type"
            }
            if {[dict exists $modules $type]} {
                dict incr counted $type [expr {$count * [dict get $instances $parent]}]
            }
        }
    }
    set instances $counted
}
set units {}
dict for {module count} $instances {
    if {![regexp {^\$paramod\\([^\\]+)\\} $module -> unit] && ![regexp {^\$paramod\$[0-9a-f]+\\(.+)$} $module -> unit]} {
        set unit [string trimleft $module "\\"]
    }
    set stats [dict get $modules $module]
    set own 0
    set area [expr {[dict exists $stats area] ? [dict get $stats area] : 0.0}]
    dict for {type number} [dict get $stats num_cells_by_type] {
        if {![dict exists $modules $type]} {
            set type "\\$type"
        }
        if {[dict exists $modules $type]} {
            set area [expr {$area - $number * [dict get $modules $type area]}]
        } else {
            incr own $number
        }
    }
    foreach {key value} [list instances $count cells [expr {$own * $count}] area [expr {$area * $count}]] {
        dict set units $unit $key [expr {[dict exists $units $unit $key] ? [dict get $units $unit $key] + $value : $value}]
    }
}
set file [open $report_dir/synth_cells.txt w]
puts $file [format "%-20s %9s %9s %9s %12s" unit instances cells each area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
    set row [dict get $units $unit]
    puts $file [format "%-20s %9d %9d %9d %12.0f" $unit [dict get $row instances] [dict get $row cells] \
        [expr {[dict get $row cells] / [dict get $row instances]}] [dict get $row area]]
    incr total_cells [dict get $row cells]
    set total_area [expr {$total_area + [dict get $row area]}]
}
puts $file [format "%-20s %9s %9d %9s %12.0f" total "" $total_cells "" $total_area]
close $file
tee -q -a $report_dir/synth_cells.txt stat -liberty $corner_lib(slow) -liberty $sram_lib -top $design

# flat netlist with ties and named flops
flatten
opt_clean -purge
hilomap -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
splitnets
opt_clean -purge

tee -q -o $report_dir/synth_check.txt check -mapped
tee -q -o $report_dir/synth_stat.txt stat -liberty $corner_lib(slow) -liberty $sram_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
