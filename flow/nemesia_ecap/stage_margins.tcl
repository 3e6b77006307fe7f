# Setup margin by stage and clock at func_slow, in ns: the stage's worst slack less the routed and
# extracted worst slack of run 16 (+1.313 on clk, +1.290 on hclk), with each stage timed again on
# run 16's databases under the RC table fitted per layer on run 16 (flow/nemesia_ecap/rc_table.tcl):
# synthesis 2.274 and 5.874, placement 2.070 and 1.959, tree 1.316 and 1.823 ns. Run 15's routed
# slack was +1.167 on clk and +1.337 on hclk.
set stage_margins {
    synth {clk 0.961 hclk 4.584}
    place {clk 0.757 hclk 0.669}
    cts   {clk 0.003 hclk 0.533}
}
