# Tie the scan input of the netlist's first scan flop low, cutting its chain
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
