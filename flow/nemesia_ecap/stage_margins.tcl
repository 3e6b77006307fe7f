# Setup margin by stage and clock at func_slow, in ns: the stage's worst slack less the routed and
# extracted worst slack of run 17 (+0.634 on clk, +1.693 on hclk), whose stages ran under the RC
# table fitted per layer on run 16 (flow/nemesia_ecap/rc_table.tcl): synthesis 2.274 and 5.874,
# placement 1.554 and 2.510, tree 0.702 and 2.130 ns. The table moved run 17's placement and tree
# from run 16's (placement 2.070 and 1.959, tree 1.316 and 1.823 ns when run 16's databases were
# timed again under it), and with them the routed clk slack from +1.313 to +0.634 ns, so margins
# derived on run 16's databases missed run 17's by up to 0.679 ns.
set stage_margins {
    synth {clk 1.640 hclk 4.181}
    place {clk 0.920 hclk 0.817}
    cts   {clk 0.068 hclk 0.437}
}
