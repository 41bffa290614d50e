# Bad input of the top floorplan check: u_panel2 of a placed or routed dpa_top DEF is moved 60 um north, out of the partition row
/^ *- u_panel2 dpa_panel /s/+ \(FIXED\|PLACED\|FIRM\) ( \(-*[0-9]*\) -*[0-9]* )/+ \1 ( \2 60000 )/
