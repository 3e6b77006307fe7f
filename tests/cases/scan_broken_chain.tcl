# Two seeded scan faults on a copy of a placed database: chain 2 skips one flop, and one flop of
# chain 7 has its scan enable on hsel (low in shift), so that chain captures instead of shifting.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set members {}
set chain -1
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} continue
    dict lappend members $chain [string trim $line]
}
close $file

set chain2 [dict get $members 2]
set before [$block findInst [lindex $chain2 499]]
set skipped [$block findInst [lindex $chain2 500]]
set after [$block findInst [lindex $chain2 501]]
set scd [$after findITerm SCD]
$scd disconnect
$scd connect [[$before findITerm Q] getNet]
puts "chain 2: [$skipped getName] bypassed"

set victim [$block findInst [lindex [dict get $members 7] 300]]
set sce [$victim findITerm SCE]
$sce disconnect
$sce connect [[$block findBTerm hsel] getNet]
puts "chain 7: [$victim getName] scan enable on hsel"

write_db $::env(BROKEN_DB)
