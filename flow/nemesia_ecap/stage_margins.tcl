# Setup margin by stage and clock at func_slow, in ns: the stage's worst slack less the routed and
# extracted worst slack of run 21 (+1.208 on clk, +0.876 on hclk), the first layout of the repaired
# RTL with the func constraints of commit 32fe24a from synthesis on: synthesis 2.274 and 5.874,
# placement 2.208 and 2.238, tree 1.423 and 2.053 ns. The table only predicts: no stage of the flow
# reads it. The margins of run 20, laid out before the release of hresetn was timed at the hclk
# flops, missed run 21's routed slack by -0.374 ns (synthesis clk) and +0.501 ns (tree hclk).
set stage_margins {
    synth {clk 1.066 hclk 4.998}
    place {clk 1.000 hclk 1.362}
    cts   {clk 0.215 hclk 1.177}
}
