# Deliberate bad input: drops the register at position 1 of the first chain listed in full (make check-floorplan-bad)
0,/^ \+1 /{/^ \+1 /d}
