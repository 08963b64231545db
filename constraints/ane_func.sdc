# CLOCKS
create_clock -name clk -period 9.615 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]

set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# MODE
# Scan is off in functional use, so the scan muxes and the reset bypass
# are held on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
# Scan shift enable is low in functional use.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n presetn scan_en test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {sys_time[*] sys_slot rpt_valid rpt_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_in[*]}]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# TIME BASE
set_input_delay {*}$core_side -max 5.3 [get_ports {sys_time[*] sys_slot}]
set_input_delay {*}$core_side -min 0.0 [get_ports {sys_time[*] sys_slot}]

# SAMPLE BUS
set_output_delay {*}$core_side -max 3.9 [get_ports {smp_valid smp_sof smp_i[*] smp_q[*]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {smp_valid smp_sof smp_i[*] smp_q[*]}]

# REPORT BUS
set_input_delay {*}$core_side -max 4.8 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$core_side -min 0.0 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_side -max 3.9 [get_ports rpt_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports rpt_ready]

# APB
set_input_delay {*}$apb_side -max 12.5 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_side -min 0.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb_side -max 11.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {prdata[*] pready pslverr}]

# SCAN
set_input_delay {*}$core_side -max [expr {0.25 * 9.615}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_side -max [expr {0.25 * 9.615}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {scan_out[*]}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every path between them ends in a
# synchronizer or in a register that a synchronized handshake enables, so
# it is bounded to one core period and has no hold check.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge, read data and error flag return the same way.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# Both reset ports are asynchronous and are sampled as data by two-flop
# synchronizers, so only a bound on the wire to the first stage applies.
set_input_delay 0.0 [get_ports {rst_n presetn}]
set_max_delay 9.615 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
