# Setup margin by stage and clock at func_slow, in ns: the mean over runs 23, 24 and 25 of the
# stage's worst slack less the routed and extracted worst slack. These are the three clean layouts
# of the netlist and constraints as they stand (commits cb91018, 10424a6 and f397d9f, which differ
# only after routing; runs 23 and 24 at 12 threads, run 25 at 8 threads on an 8-core machine).
# Stage slack, the same in the three runs but for tree clk: synthesis 2.274 and 5.874, placement
# 1.739 and 2.228, tree 0.960, 0.960 and 0.957 on clk and 1.677 on hclk. Routed slack: clk 0.799,
# 0.866 and 0.854; hclk 0.875, 0.925 and 1.150. In sample every row reads within 0.042 ns on clk and
# 0.167 ns on hclk. The table only predicts: no stage of the flow reads it.
set stage_margins {
    synth {clk 1.434 hclk 4.891}
    place {clk 0.899 hclk 1.245}
    cts   {clk 0.119 hclk 0.694}
}
