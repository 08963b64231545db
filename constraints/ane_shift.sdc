# CLOCKS
# Both ports carry the same 25 MHz test clock in shift, so the two clocks
# share one waveform and are timed together.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# MODE
# Test mode selects the port resets and disables the macros.
set_case_analysis 1 [get_ports test_mode]
# Every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
set port_ns [expr {0.25 * 40.0}]

# CORE PORTS
set core_inputs [get_ports {sys_time[*] sys_slot rpt_valid rpt_data[*]}]
set core_outputs [get_ports {smp_valid smp_sof smp_i[*] smp_q[*] rpt_ready}]
set_input_delay {*}$core_side -max $port_ns $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max $port_ns $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

# APB PORTS
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_side -max $port_ns $apb_inputs
set_input_delay {*}$apb_side -min 0.0 $apb_inputs
set_output_delay {*}$apb_side -max $port_ns $apb_outputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs

# SCAN PORTS
set_input_delay {*}$core_side -max $port_ns [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core_side -max $port_ns [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {scan_out[*]}]

# CLOCK CROSSINGS
# The functional data inputs of the two domains still meet in shift, but
# with the scan enable high no flip-flop captures them. They keep the bound
# of functional mode and have no hold check. The scan path through the
# lockup latch ends on scan data pins and is timed in full.
set pclk_data [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "lib_pin_name == D"]
set clk_data [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks pclk] -to $clk_data
set_false_path -hold -from [get_clocks pclk] -to $clk_data
# The acknowledge, read data and error flag return the same way.
set_max_delay 9.615 -ignore_clock_latency -from [get_clocks clk] -to $pclk_data
set_false_path -hold -from [get_clocks clk] -to $pclk_data

# RESETS
# Both reset ports are asynchronous in shift too, and each reaches a
# synchronizer in the other clock's domain, so they take the functional
# bound on the wire to the first stage rather than a core port budget.
set_input_delay 0.0 [get_ports {rst_n presetn}]
set_max_delay 9.615 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
