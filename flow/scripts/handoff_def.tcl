# DEF of the final top for the hand-off set, with the M7 reservation
#
# The flow's final report deletes every routing obstruction before it writes
# 6_final.def, so that DEF lacks the reservation. The database keeps the
# blockages, and the DEF is written from it again here.

read_db $::env(HANDOFF_DATABASE)

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set stripes 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    incr stripes
  }
}
if {$stripes == 0} {
  error "no M7 reservation in $::env(HANDOFF_DATABASE)"
}

write_def $::env(HANDOFF_DEF)
puts "hand-off DEF: $stripes M7 blockages"
