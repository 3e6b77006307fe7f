# Nemesia-ECAP antenna repair on the last closing round's routed database
source [file dirname [info script]]/setup.tcl
foreach file [glob $root_dir/flow/lib/*.tcl] {
    source $file
}

open_stage antennas $::env(ANTENNAS_FROM)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
capture $report_dir/antennas.before.txt {check_antennas}
file copy -force $report_dir/antennas.before.txt $report_dir/antennas.txt

# A closing round's antenna pass routes again every net of the cells on a violating net and of their
# neighbours (about 1,400 nets for six diodes on run 20's closing1 database), and those new wires
# broke the rule on two to five other nets in each pass. Here only the violating nets and the nets
# of the cells around each new diode lose their wires (antenna_passes).
antenna_passes antennas $antenna_eco_passes
save_stage
