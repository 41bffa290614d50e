# Static IR drop of the routed partition, fed along its M6 power pins as the
# parent grid feeds it, with each SRAM at the 3 mW that the specification gives

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
set corner $::env(CORNERS)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

proc report_ir_drop {file corner voltage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # The specification's SRAM power, the rest from a uniform activity of 0.2,
  # about twice the datapath's share of busy cycles in a symbol.
  set_power_activity -global -activity 0.2
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.003 -corner $corner
    }
  }

  set out [open $file w]
  puts $out [format "%-5s %10s %12s %10s" net sources worst_mv drop_pct]
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $voltage : 0.0}]

    # a source every 2 um along each pin strap of the net
    set sources [file join $::env(REPORTS_DIR) ir_sources_$net.txt]
    set stream [open $sources w]
    set count 0
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set x [expr {[$box xMin] / double($dbu) + 1.0}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 2.0}]} {
          puts $stream [format "%.3f, %.3f, 0.2, %.3f" $x $y $volts]
          incr count
        }
      }
    }
    close $stream
    if {$count == 0} {
      error "net $net has no M6 pin to feed it"
    }

    set_pdnsim_net_voltage -net $net -voltage $volts -corner $corner
    set voltages [file join $::env(REPORTS_DIR) ir_$net.csv]
    analyze_power_grid -net $net -corner $corner -vsrc $sources -voltage_file $voltages

    # worst pin voltage against the supply
    set worst 0.0
    set stream [open $voltages]
    gets $stream
    while {[gets $stream line] >= 0} {
      set value [lindex [split $line ,] end]
      if {![string is double -strict $value]} {
        continue
      }
      set worst [expr {max($worst, abs($value - $volts))}]
    }
    close $stream
    puts $out [format "%-5s %10d %12.3f %10.3f" $net $count [expr {$worst * 1000}] [expr {100.0 * $worst / $voltage}]]
  }
  close $out
}

report_ir_drop $::env(REPORTS_DIR)/6_ir.txt $corner $::env(TC_VOLTAGE)
