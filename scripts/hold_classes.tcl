# Hold buffers of one level by place and cause, timed at FF with and without them

proc fail {text} {
  puts "CHECK FAIL hold classes: $text"
  exit 1
}

foreach name {HOLD_LEVEL HOLD_STEP HOLD_DB HOLD_SDC HOLD_WORK FLOW_HOME SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(HOLD_LEVEL)
set step $::env(HOLD_STEP)
set work $::env(HOLD_WORK)
if {$level ni {dpa_panel dpa_top}} {
  fail "unknown level $level"
}
if {$step ni {classify remove budgets} || ($step eq "budgets" && $level ne "dpa_top")} {
  fail "unknown step $step"
}
file mkdir $work

# libraries of FF, all three threshold voltages, macros last
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}VT_FF_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      fail "no single $group ${vt}VT library for FF"
    }
    lappend libraries [lindex $found 0]
  }
}
if {$level eq "dpa_panel"} {
  lappend libraries $platform/fakeram_256x64.lib
} else {
  lappend libraries $platform/fakeram7_256x256.lib $platform/fakeram_32x46.lib
  if {![info exists ::env(HOLD_PANEL_LIB)]} {
    fail "HOLD_PANEL_LIB is not set"
  }
  lappend libraries $::env(HOLD_PANEL_LIB)
}

set inputs [list $::env(HOLD_DB) $::env(HOLD_SDC)]
if {$step in {classify budgets}} {
  if {![info exists ::env(HOLD_SPEF)]} {
    fail "HOLD_SPEF is not set"
  }
  lappend inputs $::env(HOLD_SPEF)
}
foreach file [concat $libraries $inputs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

foreach library $libraries {
  read_liberty $library
}
# a database, or a DEF with the kit's LEF
if {[file extension $::env(HOLD_DB)] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs $lef_dir/asap7sc7p5t_28_SRAM_1x_220121a.lef
  if {$level eq "dpa_panel"} {
    lappend lefs $lef_dir/fakeram_256x64.lef
  } else {
    if {![info exists ::env(HOLD_PANEL_LEF)]} {
      fail "HOLD_PANEL_LEF is not set"
    }
    lappend lefs $lef_dir/fakeram7_256x256.lef $lef_dir/fakeram_32x46.lef $::env(HOLD_PANEL_LEF)
  }
  foreach lef $lefs {
    if {![file readable $lef]} {
      fail "cannot read $lef"
    }
    read_lef $lef
  }
  read_def $::env(HOLD_DB)
} else {
  read_db $::env(HOLD_DB)
}
if {[[ord::get_db_block] getName] ne $level} {
  fail "$::env(HOLD_DB) holds [[ord::get_db_block] getName], not $level"
}

# parasitics
if {$step in {classify budgets}} {
  read_spef $::env(HOLD_SPEF)
  set parasitics extracted
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}

# constraints of the mode, with the built tree
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

proc pin_named {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  return $pin
}

# Unconstrained pins read INF, which is written as an empty field.
proc hold_slack {object} {
  set slack [get_property $object slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return [format %.2f $slack]
}

# removal step: one class out, timed before and after
if {$step eq "remove"} {
  if {![info exists ::env(HOLD_CLASS)] || $::env(HOLD_CLASS) eq ""} {
    fail "HOLD_CLASS is not set"
  }
  set class $::env(HOLD_CLASS)
  set chain_file $work/chains.tsv
  if {![file readable $chain_file]} {
    fail "cannot read $chain_file"
  }
  set buffers {}
  set ends {}
  set stream [open $chain_file]
  foreach line [lrange [split [string trim [read $stream]] "\n"] 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 11} {
      fail "unread line of $chain_file: $line"
    }
    if {[lindex $fields 1] ne $class} {
      continue
    }
    lappend buffers {*}[lindex $fields 3]
    foreach pin [lindex $fields 6] {
      dict set ends $pin 1
    }
  }
  close $stream

  # remove_buffers with an empty or unmatched list strips every buffer of the
  # design, the clock tree included, so the list is checked name by name first.
  if {[llength $buffers] == 0} {
    fail "no hold buffer of class $class in $chain_file"
  }
  set cells {}
  foreach name $buffers {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || ![string match hold* [get_full_name $cell]]} {
      fail "hold buffer $name of class $class is not in the design"
    }
    lappend cells $cell
  }

  set before {}
  dict for {pin -} $ends {
    set object [pin_named $pin]
    if {[llength $object] == 0} {
      fail "end pin $pin of class $class is not in the design"
    }
    dict set before $pin [hold_slack $object]
  }

  # The command hands its arguments to get_cells as one list, so the cells go
  # in expanded, and the same lookup is checked beforehand.
  if {[llength [get_cells $cells]] != [llength $buffers]} {
    fail "the hold buffers of class $class do not resolve to [llength $buffers] cells"
  }
  set count_before [llength [get_cells *]]
  remove_buffers {*}$cells
  set removed [expr {$count_before - [llength [get_cells *]]}]
  set kept {}
  foreach name $buffers {
    if {[llength [get_cells -quiet $name]]} {
      lappend kept $name
    }
  }
  if {$removed != [llength $buffers] - [llength $kept]} {
    fail "remove_buffers took $removed cells for [llength $buffers] hold buffers of class $class, of which [llength $kept] stayed"
  }
  if {$removed == 0} {
    fail "remove_buffers took none of the [llength $buffers] hold buffers of class $class"
  }
  estimate_parasitics -placement

  set out [open $work/removed_$class.tsv w]
  puts $out "pin\twith\twithout"
  dict for {pin slack} $before {
    set object [pin_named $pin]
    if {[llength $object] == 0} {
      fail "end pin $pin of class $class is gone after the removal"
    }
    puts $out "$pin\t$slack\t[hold_slack $object]"
  }
  close $out
  puts "class $class: [llength $buffers] hold buffers, $removed removed, kept: $kept"
  puts "CHECK PASS hold classes: $level $class timed with $parasitics parasitics in $work/removed_$class.tsv"
  exit 0
}

# hold buffers
set hold_cells {}
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
    dict set hold_cells [get_full_name $cell] $cell
  }
}
if {[dict size $hold_cells] == 0} {
  fail "no hold buffer (hold*) in $level"
}

# Top-level ports are handled as their pins, which take no get_nets.
proc is_port {pin} {
  get_property $pin is_port
}

proc port_pins {ports} {
  lmap port $ports {sta::find_pin [get_full_name $port]}
}

proc driver_of {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 0} {
    set driver [port_pins [get_ports -quiet -of_objects $net -filter "direction == input"]]
  }
  return [lindex $driver 0]
}

proc loads_of {net} {
  concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [port_pins [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

proc cell_of {pin} {
  if {[is_port $pin]} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

proc is_hold {pin} {
  set cell [cell_of $pin]
  return [expr {$cell ne "" && [dict exists $::hold_cells [get_full_name $cell]]}]
}

if {$step eq "classify"} {
  # chains: a hold buffer whose driver is no hold buffer heads one
  set chains {}
  dict for {name cell} $hold_cells {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set start [driver_of [get_nets -of_objects $input]]
    if {$start eq "" || [is_hold $start]} {
      continue
    }
    set members {}
    set ends {}
    set queue [list $cell]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      lappend members [get_full_name $current]
      set output [get_pins -of_objects $current -filter "direction == output"]
      foreach load [loads_of [get_nets -of_objects $output]] {
        if {[is_hold $load]} {
          lappend queue [cell_of $load]
        } else {
          lappend ends $load
        }
      }
    }
    lappend chains [list $start $members $ends [get_full_name $input]]
  }
  set chained 0
  foreach chain $chains {
    incr chained [llength [lindex $chain 1]]
  }
  if {$chained != [dict size $hold_cells]} {
    fail "$chained of [dict size $hold_cells] hold buffers are in chains with a head, the rest form a loop or float"
  }
}

# area of a master, in um2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_of {name} {
  set master [[$::block findInst $name] getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# unit of an instance: the first level of its name
proc unit_of {name} {
  if {[regexp {^(u_panel[0-3])/} $name -> instance]} {
    return $instance
  }
  regexp {^([^./\[$]+)} $name -> head
  regsub {_[0-9]+$} $head {} head
  if {[regexp {^_[0-9]+_$} $name] || [string match net* $name]} {
    return glue
  }
  return $head
}

proc is_register {cell} {
  set master [get_property $cell ref_name]
  return [expr {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]}]
}

proc is_repeater {cell} {
  regexp {^(BUF|INV|HB)} [get_property $cell ref_name]
}

# root of the clock that reaches a register: a clock gate, a port, or another cell
set roots {}
proc clock_root {cell} {
  set pin [lindex [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] 0]
  if {$pin eq ""} {
    return "unclocked"
  }
  set net [get_nets -quiet -of_objects $pin]
  set root "unconnected"
  set passed {}
  while {$net ne ""} {
    set key [get_full_name $net]
    if {[dict exists $::roots $key]} {
      set root [dict get $::roots $key]
      break
    }
    lappend passed $key
    set driver [driver_of $net]
    if {$driver eq ""} {
      set root "undriven"
      break
    }
    if {[is_port $driver]} {
      set root "free [get_full_name $driver]"
      break
    }
    set source [cell_of $driver]
    if {[string match ICG* [get_property $source ref_name]]} {
      set root "gate [get_full_name $source]"
      break
    }
    if {![is_repeater $source]} {
      set root "cell [get_full_name $source]"
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $source -filter "direction == input"]]
  }
  foreach key $passed {
    dict set ::roots $key $root
  }
  return $root
}

# register that launches onto a pin, back through repeaters
proc launch_of {pin} {
  while {1} {
    if {[is_port $pin]} {
      return [list port [get_full_name $pin]]
    }
    set cell [cell_of $pin]
    if {[get_property $cell ref_name] eq "dpa_panel"} {
      return [list partition [get_full_name $pin]]
    }
    if {[is_register $cell]} {
      return [list register $cell]
    }
    if {![is_repeater $cell]} {
      return [list logic $cell]
    }
    set pin [driver_of [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
  }
}

proc starts_at_input {start} {
  if {[is_port $start]} {
    return [get_full_name $start]
  }
  set cell [cell_of $start]
  if {[string match input* [get_full_name $cell]]} {
    set driver [driver_of [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
    if {$driver ne "" && [is_port $driver]} {
      return [get_full_name $driver]
    }
  }
  return ""
}

proc is_partition_pin {pin} {
  set cell [cell_of $pin]
  return [expr {$cell ne "" && [get_property $cell ref_name] eq "dpa_panel"}]
}

# class of a chain
proc class_of {start ends startpoint endpoint} {
  set port [starts_at_input $start]
  set first [pin_named $startpoint]
  if {$port eq "" && $first ne "" && [is_port $first] && [get_property $first direction] eq "input"} {
    set port $startpoint
  }
  if {$port ne ""} {
    if {$::level eq "dpa_panel"} {
      return [list inputs $port]
    }
    if {[string match pnl* $port]} {
      return [list panel_inputs $port]
    }
    return [list input_ports $port]
  }

  # scan links
  foreach end $ends {
    set scan_in [expr {![is_port $end] && [get_property $end lib_pin_name] eq "SI"}]
    set partition_scan [expr {[is_partition_pin $end] && [string match scan_in* [get_property $end lib_pin_name]]}]
    if {!$scan_in && !$partition_scan} {
      continue
    }
    lassign [launch_of $start] kind launch
    if {$partition_scan || $kind eq "partition"} {
      return [list scan_partition "[get_full_name $start] to [get_full_name $end]"]
    }
    if {$kind eq "port"} {
      return [list scan_across "port $launch to [get_full_name $end]"]
    }
    if {$kind ne "register"} {
      return [list scan_across "$kind [get_full_name $launch] to [get_full_name $end]"]
    }
    set from [clock_root $launch]
    set to [clock_root [cell_of $end]]
    if {$from eq $to} {
      return [list scan_inside $from]
    }
    return [list scan_across "$from to $to"]
  }
  if {$::level eq "dpa_top" && [is_partition_pin $start] && [string match scan_out* [get_property $start lib_pin_name]]} {
    return [list scan_partition "[get_full_name $start] to [get_full_name [lindex $ends 0]]"]
  }

  foreach end $ends {
    set cell [cell_of $end]
    if {$cell ne "" && [string match fakeram* [get_property $cell ref_name]]} {
      return [list sram [get_full_name $end]]
    }
  }
  foreach end $ends {
    if {[is_port $end]} {
      return [list output_ports [get_full_name $end]]
    }
  }
  if {$::level eq "dpa_panel"} {
    return [list registers ""]
  }

  # A chain further along a path that starts or ends at a partition pin is
  # counted with the pin, as the pin's budget is its cause.
  foreach end $ends {
    if {[is_partition_pin $end]} {
      return [list partition_inputs [get_full_name $end]]
    }
  }
  if {[regexp {^u_panel[0-3]/[^/]+$} $endpoint]} {
    return [list partition_inputs $endpoint]
  }
  if {[is_partition_pin $start]} {
    return [list partition_outputs [get_full_name $start]]
  }
  if {[regexp {^u_panel[0-3]/[^/]+$} $startpoint]} {
    return [list partition_outputs $startpoint]
  }
  return [list registers ""]
}

if {$step eq "classify"} {
  # Each chain is described by its worst hold path through its head, so that
  # the register units on both sides are named even across logic.
  set out [open $work/chains.tsv w]
  puts $out "chain\tclass\tdetail\tbuffers\tarea\tstart\tends\tstartpoint\tendpoint\tpath_slack\tmasters"
  set index 0
  set classes {}
  foreach chain [lsort -index 3 $chains] {
    lassign $chain start members ends head
    set paths [find_timing_paths -path_delay min -through [pin_named $head] -group_path_count 1 -endpoint_path_count 1]
    set startpoint ""
    set endpoint ""
    set path_slack ""
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set startpoint [get_full_name [get_property $path startpoint]]
      set endpoint [get_full_name [get_property $path endpoint]]
      set path_slack [format %.2f [get_property $path slack]]
    }
    lassign [class_of $start $ends $startpoint $endpoint] class detail
    if {$level eq "dpa_top" && $class eq "registers"} {
      foreach name [list $startpoint $endpoint] {
        if {[string match g_station* $name]} {
          set class station
          break
        }
      }
      if {$class eq "registers"} {
        foreach name [list $startpoint $endpoint] {
          if {[string match u_ref_xbar* $name]} {
            set class crossbar
            break
          }
        }
      }
    }
    if {$class in {registers station crossbar}} {
      set detail "[unit_of $startpoint] to [unit_of $endpoint]"
    }
    set area 0.0
    set masters {}
    foreach name $members {
      set area [expr {$area + [area_of $name]}]
      lappend masters [get_property [get_cells $name] ref_name]
    }
    set end_names [lmap end $ends {get_full_name $end}]
    puts $out [join [list $index $class $detail $members [format %.4f $area] [get_full_name $start] \
      $end_names $startpoint $endpoint $path_slack $masters] "\t"]
    dict incr classes $class [llength $members]
    incr index
  }
  close $out

  # slack at every end pin with the extracted parasitics
  set out [open $work/ends_extracted.tsv w]
  puts $out "pin\tslack"
  set seen {}
  foreach chain $chains {
    foreach end [lindex $chain 2] {
      set name [get_full_name $end]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      puts $out "$name\t[hold_slack $end]"
    }
  }
  close $out
  dict for {class count} $classes {
    puts "class $class: $count hold buffers"
  }
  puts "[llength $chains] chains of [dict size $hold_cells] hold buffers, [dict size $seen] end pins"
}

# mean of the early and late rising arrival of clk at a pin
proc clock_mean {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clk arrival at [get_full_name $pin]: [string trim $text]"
  }
  return [expr {($early + $late) / 2.0}]
}

# The partition's own figure for the top: the mean arrival at its registers
# less the arrival at its clk port, at FF with the extracted parasitics.
if {$level eq "dpa_panel"} {
  set registers [mean_clock_arrival clk]
  set port [clock_mean [get_ports clk]]
  set out [open $work/internal.tsv w]
  puts $out "registers\t[format %.2f $registers]"
  puts $out "port\t[format %.2f $port]"
  puts $out "internal\t[format %.2f [expr {$registers - $port}]]"
  close $out
  puts [format "partition clock at FF: registers at %.1f ps on average, clk port at %.1f ps" $registers $port]
  puts "CHECK PASS hold classes: $level classified in $work/chains.tsv"
  exit 0
}

# partition input budgets at the top
if {![info exists ::env(HOLD_PANEL_WORK)] || ![file readable $::env(HOLD_PANEL_WORK)/internal.tsv]} {
  fail "no internal clock figure of the partition (HOLD_PANEL_WORK/internal.tsv)"
}
set stream [open $::env(HOLD_PANEL_WORK)/internal.tsv]
set internal ""
foreach line [split [string trim [read $stream]] "\n"] {
  lassign [split $line "\t"] key value
  if {$key eq "internal" && [string is double -strict $value]} {
    set internal $value
  }
}
close $stream
if {$internal eq ""} {
  fail "no internal figure in $::env(HOLD_PANEL_WORK)/internal.tsv"
}

proc port_group {name} {
  foreach pattern {in_* out_ready ref_rsp_* acc_req_* cb_* rst_n scan_*} {
    if {[string match $pattern $name]} {
      return $pattern
    }
  }
  return ""
}

set out [open $work/partition_inputs.tsv w]
puts $out "pin\tgroup\tarrival\tedge\tregister_clock\toutside\tstartpoint\tstart_cell\tlaunch_clock\tclock_to_output\tcells\twires\thold_buffers"
set rows 0
foreach instance {u_panel0 u_panel1 u_panel2 u_panel3} {
  set register_clock [expr {[clock_mean [get_pins $instance/clk]] + $internal}]
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
    set lib_pin [get_property $pin lib_pin_name]
    if {$lib_pin eq "clk"} {
      continue
    }
    set group [port_group $lib_pin]
    if {$group eq ""} {
      fail "partition pin $lib_pin is in no port group"
    }
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts $out [join [list [get_full_name $pin] $group "" "" [format %.2f $register_clock] "" "" "" "" "" "" "" ""] "\t"]
      incr rows
      continue
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]

    # The hold check at the pin is against the edge that the path launched
    # from, which is not at time zero for a lockup latch on the falling edge.
    set edge [sta::time_sta_ui [[$path target_clk_edge] time]]

    # arrival split into the launching clock, the register, the cells and the wires
    set startpoint [get_property $path startpoint]
    set start_cell ""
    set launch_clock ""
    set clock_to_output ""
    set cells 0.0
    set wires 0.0
    set buffers 0
    set previous ""
    foreach point $points {
      set point_pin [get_property $point pin]
      set time [get_property $point arrival]
      if {$previous eq ""} {
        if {![is_port $point_pin]} {
          set start_cell [get_property [cell_of $point_pin] ref_name]
          set clock_pin [lindex [get_pins -of_objects [cell_of $point_pin] -filter "is_clock == 1"] 0]
          if {$clock_pin eq ""} {
            fail "the startpoint of the path to [get_full_name $pin] has no clock pin"
          }

          # the latest early clock arrival before the data leaves
          with_output_to_variable text [list report_arrival -digits 6 $clock_pin]
          foreach {-> early} [regexp -all -inline {[rf] ([-0-9.]+):} $text] {
            if {$early <= $time && ($launch_clock eq "" || $early > $launch_clock)} {
              set launch_clock $early
            }
          }
          if {$launch_clock ne ""} {
            set clock_to_output [format %.2f [expr {$time - $launch_clock}]]
            set launch_clock [format %.2f $launch_clock]
          }
        }
      } elseif {[get_property $point_pin direction] eq "input"} {
        set wires [expr {$wires + $time - $previous}]
      } else {
        set cells [expr {$cells + $time - $previous}]
        if {[is_hold $point_pin]} {
          incr buffers
        }
      }
      set previous $time
    }
    puts $out [join [list [get_full_name $pin] $group [format %.2f $arrival] [format %.2f $edge] [format %.2f $register_clock] \
      [format %.2f [expr {$arrival - $edge - $register_clock}]] [get_full_name $startpoint] $start_cell \
      $launch_clock $clock_to_output [format %.2f $cells] [format %.2f $wires] $buffers] "\t"]
    incr rows
  }
}
close $out
if {$rows == 0} {
  fail "no input pin of the partitions"
}
puts "CHECK PASS hold classes: $level classified in $work/chains.tsv, $rows partition input pins in $work/partition_inputs.tsv"
