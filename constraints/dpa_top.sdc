# dpa_top timing constraints (ps, fF); mode from SIGNOFF_MODE, func by default

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
# The AXI clock is divided from the core clock outside the block, and its rising
# edge falls on every other rising edge of clk. Both clocks start at time zero,
# so they are timed together and every crossing is a path of one clk period.
if {$mode eq "shift"} {
  set core_period 10000
  set axi_period 10000
} else {
  set core_period 904
  set axi_period 1808
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports s_axi_aclk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# test control
# Sign-off holds test_mode in each mode and scan_en at 0 in func, so that capture
# is timed alone. In shift scan_en stays free, so that shift timing covers the D
# and SI paths and the enable's tree to every scan flop. The layout flow runs
# without a mode and leaves both free.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
  } else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The reference and loop-state SRAMs have a typical view only, so their own
# delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_32x46}]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

proc budget_inputs {outside delay ports} {
  set_input_delay {*}$outside -max $delay $ports
  set_input_delay {*}$outside -min 0 $ports
}
proc budget_outputs {outside delay ports} {
  set_output_delay {*}$outside -max $delay $ports
  set_output_delay {*}$outside -min 0 $ports
}

if {$mode eq "shift"} {
  set panel_delay 5000
  set beamformer_delay 5000
  set axi_delay 5000
  set other_delay 5000
} else {
  set panel_delay 500
  set beamformer_delay 405
  set axi_delay 900
  set other_delay 452
}

# panel ingress, clk
budget_inputs $core_outside $panel_delay [get_ports {pnl*_data[*] pnl*_valid pnl*_last}]
budget_outputs $core_outside $panel_delay [get_ports pnl*_ready]

# beamforming egress, clk
budget_inputs $core_outside $beamformer_delay [get_ports bf*_ready]
budget_outputs $core_outside $beamformer_delay [get_ports {bf*_data[*] bf*_tag[*] bf*_valid}]

# AXI4-Lite, axi_clk
budget_inputs $axi_outside $axi_delay [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*]
  s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
budget_outputs $axi_outside $axi_delay [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# core reset and test, clk
budget_inputs $core_outside $other_delay [get_ports {rst_n test_mode scan_en scan_in[*]}]
budget_outputs $core_outside $other_delay [get_ports {scan_out[*]}]
