run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,notes
place-a,before 14ff913 (uncommitted RTL),3_place,-267.1,-17178.6,-17.9,0,not routed,7758 at synthesis,60958,reset port fan-out and fetcher and slot-table paths; hold with ideal clocks
place-b,14ff913,3_place,25.6,0.0,-19.2,0,not routed,7807,56217,registered reset and datapath and control timing changes; hold with ideal clocks
place-c,0fc379f,3_place,27.7,0.0,-19.1,0,not routed,7812,56251,.ci/run in a fresh clone (21 min); RTL as 5d1d492 (wlast reset)
place-d,9f9a3be,3_place,18.1,0.0,-18.8,0,not routed,7811,56192,.ci/run in a fresh clone (23 min); fetcher and loader counters clock-gated
backend-1,before 14ff913 (placement of place-a RTL),4_cts,-195.9,-9151.1,0.5,n/a,not routed,n/a,71975,scan swap and 16 chains of 640; tree insertion about 416 ps and setup skew 261 to 284 ps; 7775 hold buffers
backend-1,before 14ff913 (placement of place-a RTL),5_1_grt,-241.0,-19504.5,-26.2,0,not routed,n/a,71975,global route 26.6% usage; hold -5.3 ps slow and -26.2 ps fast; detailed route first pass 43826 violations after 66 min; later passes not finished
backend-2,near 14ff913 (RTL of 5d1d492 placed in the back end's own folder),4_cts,-31.3,-126.3,-5.1,n/a,not routed,n/a,64846,2362 hold buffers; setup skew 231 ps reported; hold -5.1 ps left at the fast corner
