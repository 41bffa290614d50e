# Bad input of the scan shift check: the first scan input pin in the netlist is tied low,
# which cuts its chain.
0,/\.SI([^)]*)/s//.SI(1'b0)/
