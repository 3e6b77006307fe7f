# Setup margin by stage and clock at func_slow, in ns: the stage's worst slack less the routed and
# extracted worst slack of run 09, the first run whose every stage estimated wires with the fitted
# RC table (flow/nemesia_ecap/rc_table.tcl). Run 09's final database read +0.995 (clk, a record
# link path) and +0.737 ns (hclk, the hrdata output budget); its stages read synth 2.274 and 5.874,
# placement 2.010 and 2.172, tree 1.123 and 1.694 ns. The margins of run 04 with the platform's RC
# (synth 1.65/4.10, placement 1.20/0.69, tree 0.27/0.60) missed run 09 by up to 1.04 ns on hclk,
# whose worst routed path moved from a register path to the output budget.
set stage_margins {
    synth {clk 1.28 hclk 5.14}
    place {clk 1.02 hclk 1.44}
    cts   {clk 0.13 hclk 0.96}
}
