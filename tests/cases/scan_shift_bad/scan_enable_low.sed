# The first SE pin of the netlist, a scan flop's, tied low
0,/\.SE([^)]*)/s//.SE(1'b0)/
