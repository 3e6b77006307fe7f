# Setup margin by stage and clock at func_slow, in ns, from run 04, whose final database timed on
# extracted parasitics gave +0.613 (clk) and +1.759 (hclk). The placement and tree margins were
# moved by the change of estimate when the flow took up the RC table: run 06's placed database
# reads 0.049 (clk) and 0.256 ns (hclk) less with the table than with the platform's RC, and its
# tree 0.085 and 0.247 ns less.
set stage_margins {
    synth {clk 1.65 hclk 4.10}
    place {clk 1.20 hclk 0.69}
    cts   {clk 0.27 hclk 0.60}
}
