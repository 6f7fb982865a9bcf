# ADCCAL 1.1 GHz grade, scan shift mode. The same constraints as release 1.2, with the
# crossings and the port reset pin bounded to the grade's core period of 909 ps.

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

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

# Shifting holds scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Core-clock ports and chains 0 to 6
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {in_valid in_data[*] core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register-port ports and chain 7
set reg_outside [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n scan_in[7]}]
set_input_delay {*}$reg_outside -max 5000 $port_inputs
set_input_delay {*}$reg_outside -min 0 $port_inputs
set port_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_output_delay {*}$reg_outside -max 5000 $port_outputs
set_output_delay {*}$reg_outside -min 0 $port_outputs

# The register port still crosses between the clocks through its synchronisers, which
# shifting leaves in place. Bound both ways to one core period and drop hold, because
# the clocks have no fixed phase.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The port reset pin also reaches the core side's synchroniser of it, the one path from
# that pin into core_clk. Bound it like the crossings above, counted from the pin's input
# delay of half a shift period, so that it settles within one core period after that,
# and drop hold, because the pin has no fixed phase to core_clk.
set_max_delay 5909 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_clocks core_clk]
