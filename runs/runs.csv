run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,notes
place-a,before 14ff913 (uncommitted RTL),3_place,-267.1,-17178.6,-17.9,0,not routed,7758 at synthesis,60958,reset port fan-out and fetcher and slot-table paths; hold with ideal clocks
place-b,14ff913,3_place,25.6,0.0,-19.2,0,not routed,7807,56217,registered reset and datapath and control timing changes; hold with ideal clocks
place-c,0fc379f,3_place,27.7,0.0,-19.1,0,not routed,7812,56251,.ci/run in a fresh clone (21 min); RTL as 5d1d492 (wlast reset)
