# Bad input of the floorplan checks: a partition outline of 103.14 x 153.36 um (560 rows), for a
# dpa_panel DEF and a copy of flow/dpa_panel/config.mk, north pins moved down to the new edge.
# The core still holds the SRAM cluster, whose north edge is at 150 um.
s/^export DIE_AREA = .*/export DIE_AREA = 0 0 103.14 153.36/
s/^export CORE_AREA = .*/export CORE_AREA = 1.08 1.08 102.06 152.28/
s/^DIEAREA ( 0 0 ) ( 103140 171720 ) ;/DIEAREA ( 0 0 ) ( 103140 153360 ) ;/
/^PINS /,/^END PINS/s/+ FIXED ( \([0-9]*\) 171678 ) N ;/+ FIXED ( \1 153318 ) N ;/
