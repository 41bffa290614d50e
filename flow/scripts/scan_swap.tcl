# Scan flops: every DFFHQN becomes the SDFH of the same drive and threshold voltage

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive threshold]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend plain [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setDoNotTouch $dont_touch
  incr swapped
}

puts "Scan swap: $swapped flops now scan flops"
if {[llength $plain]} {
  puts "Scan swap: [llength $plain] sequential cells left as they are, such as [lrange $plain 0 4]"
}
