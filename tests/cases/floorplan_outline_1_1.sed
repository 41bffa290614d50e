# Bad input of the floorplan checks: release 1.1's partition outline of 103.14 x 180.36 um (660 rows),
# for a dpa_panel DEF and a copy of flow/dpa_panel/config.mk, north pins moved up to the new edge
s/^export DIE_AREA = .*/export DIE_AREA = 0 0 103.14 180.36/
s/^export CORE_AREA = .*/export CORE_AREA = 1.08 1.08 102.06 179.28/
s/^DIEAREA ( 0 0 ) ( 103140 171720 ) ;/DIEAREA ( 0 0 ) ( 103140 180360 ) ;/
/^PINS /,/^END PINS/s/+ FIXED ( \([0-9]*\) 171678 ) N ;/+ FIXED ( \1 180318 ) N ;/
