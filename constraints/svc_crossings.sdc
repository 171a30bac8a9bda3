# CROSSINGS
# The start, abort, busy and done handshakes, the MBIST request and done, and
# the configuration and results that they qualify cross between the three
# asynchronous clocks. Each direction is bounded by one core period, so that no
# qualified word arrives later than the synchroniser that releases it.

# APB to core: start, abort and the configuration
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB: busy, done, errors and the acknowledges
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks clk] -to [get_clocks pclk]

# TAP to core: the MBIST run request
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks tck] -to [get_clocks clk]

# Core to TAP: MBIST done and the per-macro results
set_max_delay -ignore_clock_latency 7.8125 -from [get_clocks clk] -to [get_clocks tck]
