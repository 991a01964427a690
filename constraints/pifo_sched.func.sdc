set_cmd_units -time ps -capacitance fF
source constraints/pifo_sched.grades.sdc

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Above this slew a launching flop loses more than 1% of the core period in clock-to-output at SS
set_max_transition -clock_path $clock_slew_limit [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in functional mode, which also holds every clock gate's test enable low
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register-file macros have only a typical view, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE CLOCK INTERFACES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set enqueue_inputs [get_ports {enq_valid enq_desc[*] enq_flow[*]}]
set_input_delay {*}$core -max 470 $enqueue_inputs
set_input_delay {*}$core -min 0 $enqueue_inputs
set_output_delay {*}$core -max 590 [get_ports enq_ready]
set_output_delay {*}$core -min 0 [get_ports enq_ready]

set dequeue_inputs [get_ports {deq_req deq_ready}]
set dequeue_outputs [get_ports {deq_valid deq_desc[*] deq_flow[*]}]
set_input_delay {*}$core -max 470 $dequeue_inputs
set_input_delay {*}$core -min 0 $dequeue_inputs
set_output_delay {*}$core -max 590 $dequeue_outputs
set_output_delay {*}$core -min 0 $dequeue_outputs

# Scan ports carry nothing here, so they take the budgets of their clock's other ports
set core_scan_inputs [lsearch -all -inline -not -exact [get_ports {scan_in[*]}] [get_ports {scan_in[15]}]]
set core_scan_outputs [lsearch -all -inline -not -exact [get_ports {scan_out[*]}] [get_ports {scan_out[15]}]]
set_input_delay {*}$core -max 470 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 590 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# FABRIC CLOCK INTERFACE
set fabric [at_mean_arrival fab_clk]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asynchronous pins that only two-flop synchronizers read: bound the wire to one core period and
# skip hold, which has no meaning against an unrelated edge.
set reset_ports [get_ports {rst_n fab_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
source constraints/pifo_sched.crossings.sdc
