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

# The scan enable is timed here, not held: at the 100 MHz shift clock this mode
# times the shift paths, the capture paths and the scan enable's tree to every
# scan flop and clock gate, which must settle between the last shift edge and
# the first capture edge.

# drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budget every port at 4.5 ns. The top's pins take 4 ns, which leaves the
# top 0.5 ns of wire and logic before a partition pin. The minimums are
# those of the functional mode, because the same registers and wires drive
# the pins.
set outside [at_mean_arrival clk]

proc set_budget {direction min_ps ports} {
  upvar 1 outside outside
  set_${direction}_delay {*}$outside -max 4500 $ports
  set_${direction}_delay {*}$outside -min $min_ps $ports
}

# budget the port interface
set_budget input 55 [get_ports {req_eject* req_pref_ccw* req_class* req_reserved*}]
set_budget input 80 [get_ports req_head_ready*]
set_budget input 35 [get_ports {rsv_active* rsv_pref_ccw* rsv_class*}]
set_budget output -45 [get_ports {gnt_eject* gnt_swap*}]
set_budget output -25 [get_ports {xout_valid* xout_flit* xout_class*}]
set_budget input 50 [get_ports {deq_valid* deq_class*}]

# budget the flits from the eject stations
set_budget input -10 [get_ports {xin_valid* xin_flit* xin_class*}]

# budget the reset
set_budget input 70 [get_ports rst_n]

# budget the scan ports
# The scan enable comes through the top's own tree after the top's 4 ns at
# its pin: in the flat timing of run 60 it reached the partitions' scan_en pins
# up to 5,645 ps after the mean clock arrival at SS (u_port_lcw). It therefore
# takes 6.5 ns here, not the 4.5 ns of the other ports.
set_input_delay {*}$outside -max 6500 [get_ports scan_en]
set_input_delay {*}$outside -min 90 [get_ports scan_en]
set_budget input 115 [get_ports scan_in*]
set_budget output 45 [get_ports scan_out*]
