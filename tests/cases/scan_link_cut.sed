# The scan input of the first scan flop in the netlist is tied low, which cuts its chain there.
0,/\.SI([^)]*)/s//.SI(1'b0)/
