# CROSSING HOLD
# In the functional modes the three clocks are asynchronous, so hold has no
# meaning across their boundaries. The test modes, where one waveform drives
# all three, time these paths for hold.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
