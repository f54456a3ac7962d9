# The first scan flop of the netlist takes a constant instead of its scan input
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
