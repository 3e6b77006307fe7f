# Setup margin by stage and clock at func_slow, in ns, from run 04, whose final database timed on
# extracted parasitics gave +0.613 (clk) and +1.759 (hclk)
set stage_margins {
    synth {clk 1.65 hclk 4.10}
    place {clk 1.25 hclk 0.95}
    cts   {clk 0.35 hclk 0.85}
}
