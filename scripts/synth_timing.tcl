# Timing of the synthesized netlist, with ideal clocks and no wire parasitics
source [file dirname [info script]]/../flow/nemesia_ecap/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}
open_stage synth "" func
report_stage_timing
