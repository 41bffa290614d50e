# Bad input of the top's floorplan check on the patched partition: an outline of 103.14 x 189.0 um
# (692 rows), for a dpa_panel DEF and a copy of flow/dpa_panel/config.mk, north pins moved up to
# the new edge. Release 1.1's outline leaves the patched partition at 52.3%, inside the band.
s/^export DIE_AREA = .*/export DIE_AREA = 0 0 103.14 189.0/
s/^export CORE_AREA = .*/export CORE_AREA = 1.08 1.08 102.06 187.92/
s/^DIEAREA ( 0 0 ) ( 103140 171720 ) ;/DIEAREA ( 0 0 ) ( 103140 189000 ) ;/
/^PINS /,/^END PINS/s/+ FIXED ( \([0-9]*\) 171678 ) N ;/+ FIXED ( \1 188958 ) N ;/
