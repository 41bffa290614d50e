# Bad input of the floorplan checks: a partition outline of 103.14 x 191.16 um (700 rows), for a
# dpa_panel DEF and a copy of flow/dpa_panel/config.mk, north pins moved up to the new edge. It is
# sized at 50% for the patched partition at its cell area goal (about 9,530 um2 of cells, taps and
# SRAMs), so every build within the goals stays below 52% in it.
s/^export DIE_AREA = .*/export DIE_AREA = 0 0 103.14 191.16/
s/^export CORE_AREA = .*/export CORE_AREA = 1.08 1.08 102.06 190.08/
s/^DIEAREA ( 0 0 ) ( 103140 171720 ) ;/DIEAREA ( 0 0 ) ( 103140 191160 ) ;/
/^PINS /,/^END PINS/s/+ FIXED ( \([0-9]*\) 171678 ) N ;/+ FIXED ( \1 191118 ) N ;/
