# Setup margin by stage and clock at func_slow, in ns: the stage's worst slack less the routed and
# extracted worst slack of run 20, the first layout of the repaired RTL (+0.834 on clk, +1.001 on
# hclk, on its fourth call's final database): synthesis 2.274 and 5.874, placement 1.739 and
# 2.228, tree 0.958 and 1.677 ns. The margins of run 17, before the repairs, missed run 20's routed
# hclk slack by 0.692 ns at synthesis and 0.410 ns at placement.
set stage_margins {
    synth {clk 1.440 hclk 4.873}
    place {clk 0.905 hclk 1.227}
    cts   {clk 0.124 hclk 0.676}
}
