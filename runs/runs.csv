run,commit,stage reached,clk_core WNS ns,clk_core TNS ns,hold WNS ns,overflow,DRC count,area um2,record
lanes,4b1bb23,synthesis,,,,,,590600,runs/lanes.rst
place-1,4b1bb23 less two fixes,global placement (stopped by the supply check),,,,,,,runs/place-1.rst
place-2,4b1bb23 less one fix,global placement (stopped by the grid check),,,,,,,runs/place-1.rst
place-3,4b1bb23 less three fixes,detailed placement,-5.754,-2377.215,-0.266 (fast),,,756217,runs/place-3.rst
place-4,4b1bb23,detailed placement,-0.048,-0.362,-0.266 (fast),,,756217,runs/place-3.rst
