# Nemesia-ECAP sign-off configuration
include = ["signoff/nemesia_ecap.limits.toml", "signoff/nemesia_ecap.sources.toml"]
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
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# SRAM inputs whose 0.04 ns Liberty slew limit no cell meets; held to the SDC's 1.0 ns
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no sky130_fd_sc_hd driver meets on any load"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# AHB-Lite slave with no wait state and no error response
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "reads and writes take no wait state and every response is OKAY (interface, Registers)"

[[allow]]
what = "constant_output"
names = ["hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register has these bits, which read as 0 (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "SEQ and NONSEQ transfers are taken alike; only htrans[1] tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register has these bits (interface, Registers)"

# clk and hclk crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cfg_cdc.u_hclk_up_sync.stage1", "u_cfg_cdc.u_hclk_up_sync.stage2"]
reason = "hresetn clears the clk copy of the hclk running flag at once and is released through its two stages; configuration loads wait for it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_reset_sync.stage2"]
to = ["u_cfg_cdc.u_clk_up_sync.stage1", "u_cfg_cdc.u_clk_up_sync.stage2"]
reason = "the clk domain reset clears the hclk copy of the clk running flag at once and is released through its two stages; status captures wait for it"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "hclk domain reset used as delivered: asserted at any time, released synchronously by the AHB-Lite master within 10 ns after an hclk edge, and timed for recovery and removal at every hclk flop that it clears on the AHB-Lite input budget"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.config_acknowledge", "u_cfg_cdc.config_ready", "u_cfg_cdc.config_request", "u_cfg_cdc.status_acknowledge", "u_cfg_cdc.status_request"]
reason = "request and acknowledge levels of the configuration and status handshakes, two stages each"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.clk_up"]
reason = "level that is high while the clk domain is out of reset, two stages into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.config_snapshot"]
to = ["u_cfg_cdc.config_clk"]
reason = "held in the hclk snapshot from the request until its acknowledge returns; loaded in clk only by the gate on the registered load, which follows the synchronized request and hclk running flag"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_snapshot"]
to = ["u_cfg_cdc.status_hclk"]
reason = "held in the clk snapshot from the request until its acknowledge returns; copied in hclk only by the gate on the registered capture, which follows the synchronized request and clk running flag"

# release 1.1: area and power recovered on the same RTL (release 1.0, run 12: 142.4 mW and 520,911 um2)
[[goal]]
figure = "power_mw"
max = 138.0

[[goal]]
figure = "cell_area_um2"
max = 495000
