# Setup margin by stage and clock at func_slow, in ns: the stage's worst slack less the routed and
# extracted worst slack of run 12 (+1.069 on clk, +0.774 on hclk), with each stage timed again on
# run 12's databases under the RC table fitted per layer on run 12 (flow/nemesia_ecap/rc_table.tcl):
# synthesis 2.274 and 5.874, placement 2.005 and 2.156, tree 1.117 and 1.679 ns. Runs 09 to 12 share
# their stages before routing, and their routed slack spreads over 0.10 ns on clk and 0.13 ns on hclk.
set stage_margins {
    synth {clk 1.205 hclk 5.100}
    place {clk 0.936 hclk 1.382}
    cts   {clk 0.048 hclk 0.905}
}
