# Added after the top's functional constraints: no path is captured by clk_h, as in a top without a clk_h tree.
set_false_path -to [get_clocks clk_h]
