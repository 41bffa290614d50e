# dpa_panel timing constraints (ps, fF); mode from SIGNOFF_MODE, func by default

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 904
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test control
# Sign-off holds scan_en at 0 in func, so that capture is timed alone. In shift it
# stays free, so that shift timing covers the D and SI paths and the enable's tree
# to every scan flop. The layout flow runs without a mode and leaves it free too.
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# port budgets, from the derivation in the floorplan document
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.55 * $period}]

# ingress
set ingress_in [get_ports {in_data[*] in_valid in_last}]
set ingress_out [get_ports in_ready]

# egress
set egress_in [get_ports out_ready]
set egress_out [get_ports {out_data[*] out_tag[*] out_valid}]

# reference fetch
set reference_in [get_ports {ref_rsp_valid ref_rsp_hit ref_rsp_data[*]}]
set reference_out [get_ports {ref_req_valid ref_req_slot[*] ref_req_symbol[*] ref_req_prb[*]}]

# slot events
set slot_out [get_ports {slot_valid slot_stream[*] slot_bank slot_number[*] slot_groups[*]}]

# accumulator read
set accumulator_in [get_ports {acc_req_valid acc_req_bank acc_req_stream[*] acc_req_group[*]}]
set accumulator_out [get_ports {acc_req_ready acc_rsp_valid acc_rsp_data[*]}]

# coefficient bus
set coefficient_in [get_ports {cb_valid cb_write cb_addr[*] cb_wdata[*]}]
set coefficient_out [get_ports {cb_rvalid cb_rdata[*]}]

# core
set control_in [get_ports rst_n]

# Every input comes from a station register of the top, whose clock-to-output
# and wire at the fast corner keep it at least 25.5 ps after the mean arrival
# (floorplan document, Partition port budgets). The inside pads hold for 15 ps
# of that, and the top keeps the rest.
set input_min 15

foreach group [list $ingress_in $egress_in $reference_in $accumulator_in $coefficient_in $control_in] {
  set_input_delay {*}$outside -max $budget $group
  set_input_delay {*}$outside -min $input_min $group
}

# scan chains
# In the top, each chain enters a partition from a lockup latch that opens at the
# falling edge, and leaves it into the next partition's latch, which takes the data
# at that edge. The scan inputs get 73% of the period outside and the scan outputs
# 70%, and the inside is timed against the rest. The derivation is in the
# floorplan document.
# A lockup latch that opens at the falling edge sends the scan inputs, at least
# 461.7 ps after the mean arrival at the fast corner, so they are padded inside
# for 400 ps.
set_input_delay {*}$outside -max [expr {0.73 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 400 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan enable
# It changes only between shift and capture. At the core clock (the layout flow)
# its buffer tree to every scan flop gets the whole period. In shift it has the
# budget of the other inputs.
if {$mode eq "shift"} {
  set enable_budget $budget
} else {
  set enable_budget 0
}
set_input_delay {*}$outside -max $enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
foreach group [list $ingress_out $egress_out $reference_out $slot_out $accumulator_out $coefficient_out] {
  set_output_delay {*}$outside -max $budget $group
  set_output_delay {*}$outside -min 0 $group
}
