# Bad input for the floorplan check: moves the pin of in_data[0] of a placed dpa_panel DEF from the north edge to the south edge
/^ *- in_data\[0\] + NET/,/;$/s/+ FIXED ( \([0-9]*\) [0-9]* ) N ;/+ FIXED ( \1 42 ) N ;/
