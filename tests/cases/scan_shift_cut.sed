# Deliberate bad input: ties the first scan flop's SI low, cutting its chain (scripts/scan_shift/run.sh LEVEL --bad)
0,/\.SI([^)]*)/s//.SI(1'b0)/
