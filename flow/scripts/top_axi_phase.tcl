# Register paths between clk and axi_clk on the final top, at one corner, in
# the functional mode, and the offset of s_axi_aclk against clk at the pins
# that they allow

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc

set corner $::env(CORNERS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(AXI_PHASE_DIR)/dpa_top_$corner.spef
write_spef $spef
read_spef -corner $corner $spef
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# worst slack of the register-to-register paths from one clock to the other
proc worst_register_path {from to kind} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay $kind -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] < 0 || [string first / $end] < 0} {
      continue
    }
    return [list [get_property $path slack] $start $end]
  }
  error "no register path from $from to $to ($kind) at $corner"
}

set out [open $::env(AXI_PHASE_DIR)/axi_phase_$corner.txt w]
set slack [dict create]
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach {kind name} {max setup min hold} {
    lassign [worst_register_path $from $to $kind] value start end
    dict set slack $from,$name $value
    puts $out [format "%s %s to %s %s %.1f ps from %s to %s" $corner $from $to $name $value $start $end]
  }
}

# A later s_axi_aclk (offset d > 0) gives the paths into axi_clk d more setup
# and d less hold, and the paths out of it the opposite.
set earliest [expr {max(-[dict get $slack clk,setup], -[dict get $slack axi_clk,hold])}]
set latest [expr {min([dict get $slack clk,hold], [dict get $slack axi_clk,setup])}]
puts $out [format "%s offset of s_axi_aclk against clk allowed from %.1f to %.1f ps" $corner $earliest $latest]
close $out
