# FABRIC TO CORE
# The request level goes through u_csr.u_request_sync, and the address, direction and data beside it are held
# from before it rises until the acknowledge returns. Paths into the core need only a bound of one core period
# and no hold check; those back into the fabric's own logic keep their checks.
set fabric_sources [get_cells {u_ahb.request_*}]
set_max_delay $core_period -ignore_clock_latency -from $fabric_sources -to [get_clocks clk]
set_false_path -hold -from $fabric_sources -to [get_clocks clk]

# CORE TO FABRIC
# The acknowledge and the ready level go through u_ahb.u_acknowledge_sync and u_ahb.u_ready_sync, and the
# response beside the acknowledge is held until the fabric lowers its request.
set core_sources [get_cells {u_csr.acknowledge$* u_csr.core_ready$* u_csr.response_*}]
set_max_delay $core_period -ignore_clock_latency -from $core_sources -to [get_clocks fab_clk]
set_false_path -hold -from $core_sources -to [get_clocks fab_clk]
