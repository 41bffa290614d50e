# dpa_panel power grid: M1/M2 rails, M5 and M6 straps, M6 straps as the block's power pins

# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 every 2.7 um: at 5.4 um the rows cut short by the SRAM halos were fed
# from one side only, and the clock buffers at their ends dropped 8 mV in
# the static analysis, over twice the partition's 3.5 mV.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The long rows west of the SRAM cluster end at its halo, fed from one side
# only, and the clock buffers placed at their ends dropped most. A strap pair
# is added at those ends, unless a regular pair stands there already. The
# short rows of the channel between the columns are left as they are, since
# each strap's via stacks take M3 tracks there that the SRAM pins need.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set cluster_west inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set cluster_west [expr {min($cluster_west, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
set ground [expr {$cluster_west - $::env(MACRO_ROWS_HALO_X) - 0.352}]
set phase [expr {fmod($ground - $core_left - 0.30, 2.7)}]
if {$phase > 0.42 && $phase < 2.28} {
  foreach net {VSS VDD} shift {0 0.192} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -nets $net -number_of_straps 1 \
      -offset [format %.3f [expr {$ground + $shift - $core_left}]]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The deck's via spacing is wider than pdngen's default arrays, so the cuts are set
# apart by hand: 78 nm across the M5 strap and one bar cut along the M6 strap.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.322}

# SRAMs: the core's M5 straps cross their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
