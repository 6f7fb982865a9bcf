# ADCCAL 1.1 GHz grade, functional mode. The same constraints as release 1.2 at a core period
# of 909 ps: the crossings and the reset pins are bounded to that one core period.

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]

# Register-port clock. The testbench makes reg_clk from ten core periods, so the grade's bench
# runs it at 9.09 ns, and the port is timed at that period too, tighter than the specification's
# 10 ns, so that the workload's power and the timing agree.
create_clock -name reg_clk -period 9090 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]

# Test controls are static in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Scan inputs reach only the scan pins of the first flops, which read them while
# scan_en is high, so they are held in functional mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Converter samples
set core_outside [at_mean_arrival core_clk]
set sample_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -max 400 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs

# Corrected samples
set sample_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -max 450 $sample_outputs
set_output_delay {*}$core_outside -min 0 $sample_outputs

# The one-cycle update loops of the timing coefficients, the spur weights and the
# offsets and gains are reported as a group of their own, so that their worst slack
# shows apart from the datapath.
group_path -name update_loop -to [get_cells {u_timing.coefficient_* u_corr.weight_cos* u_corr.weight_sin* u_level.working_offset* u_level.working_gain*}]

# Register port
set reg_outside [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 5000 $port_inputs
set_input_delay {*}$reg_outside -min 0 $port_inputs
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 5000 $port_outputs
set_output_delay {*}$reg_outside -min 0 $port_outputs

# The request and the reg_clk edge marker cross into core_clk through two-flop
# synchronisers, and the held command is read once the synchronised request rises. Bound every path from reg_clk
# to one core period, so that the command settles before the synchroniser releases
# it, and drop hold because the clocks have no fixed phase.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The acknowledge and the read data cross back into reg_clk the same way. The read
# data changes only as the acknowledge rises, and after a core reset that clears a raised
# acknowledge not before three reg_clk edges have passed, so it is steady at every edge
# where the port can capture it, and one core period leaves ample margin.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]

# Both resets are asynchronous pins sampled by their own two-flop synchroniser.
# Bound the wire to the first stage to one core period and drop hold, which has no
# meaning for a pin that changes at any time.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
