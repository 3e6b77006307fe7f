# Nemesia-ECAP sign-off configuration
include = "signoff/nemesia_ecap.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/nemesia_ecap/synth.v"
odb = "build/nemesia_ecap/final.odb"
gds = "build/nemesia_ecap/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nemesia_ecap.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nemesia_ecap.shift.sdc"]

# the delay-line and record-buffer memories
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
