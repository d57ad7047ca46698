# Transfer switch, scan shift mode

source /opt/signoff/sdc.tcl

# define the clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the scan enable high, so that every scan flop shifts and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budget every port at 4.5 ns. The top's pins take 4 ns, which leaves the
# top 0.5 ns of wire and logic before a partition pin.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
