run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,notes
place-a,before 14ff913 (uncommitted RTL),3_place,-267.1,-17178.6,-17.9,0,not routed,7758 at synthesis,60958,reset port fan-out and fetcher and slot-table paths; hold with ideal clocks
place-b,14ff913,3_place,25.6,0.0,-19.2,0,not routed,7807,56217,registered reset and datapath and control timing changes; hold with ideal clocks
place-c,0fc379f,3_place,27.7,0.0,-19.1,0,not routed,7812,56251,.ci/run in a fresh clone (21 min); RTL as 5d1d492 (wlast reset)
place-d,9f9a3be,3_place,18.1,0.0,-18.8,0,not routed,7811,56192,.ci/run in a fresh clone (23 min); fetcher and loader counters clock-gated
backend-1,before 14ff913 (placement of place-a RTL),4_cts,-195.9,-9151.1,0.5,n/a,not routed,n/a,71975,scan swap and 16 chains of 640; tree insertion about 416 ps and setup skew 261 to 284 ps; 7775 hold buffers
backend-1,before 14ff913 (placement of place-a RTL),5_1_grt,-241.0,-19504.5,-26.2,0,not routed,n/a,71975,global route 26.6% usage; hold -5.3 ps slow and -26.2 ps fast; detailed route first pass 43826 violations after 66 min; later passes not finished
backend-2,near 14ff913 (RTL of 5d1d492 placed in the back end's own folder),4_cts,-31.3,-126.3,-5.1,n/a,not routed,n/a,64846,2362 hold buffers; setup skew 231 ps reported; hold -5.1 ps left at the fast corner
backend-2,near 14ff913 (RTL of 5d1d492 placed in the back end's own folder),5_1_grt,-61.3,-1480.9,-48.0,0,not routed,n/a,64846,global route 27.8% usage (M3 44.7%) at a 10% layer reserve; 787811 um; hold -13.8 ps slow and -48.0 ps fast before any repair at global route
grt-a,eb1bc93 scripts (RTL before 0651914),5_1_grt,-176.0,-17436.1,-171.1,0,not routed,n/a,65527,16 um channels; 30% reserve (50% on M2) still had overflow after 18 extra iterations and was stopped; at 20% (30%) no overflow after 5; numbers are before the repair at global route
grt-d,eb1bc93 scripts (RTL before 0651914),5_1_grt,-84.6,-3258.9,-28.4,0,not routed,n/a,65564,12 um channels; 20% reserve (30% on M2); after the repair at global route; 30% (50%) had overflow after 17 extra iterations (grt-b)
cts-d,eb1bc93 scripts (RTL before 0651914),4_cts,-40.4,-181.7,4.9,n/a,not routed,n/a,65564,12 um channels; SRAM clock buffers three levels above the leaf for banks; 1307 SRAM-input hold buffers (2082 with the SRAMs on the leaf)
cts-f,trial script (not committed),4_cts,-58.1,-582.7,4.8,n/a,not routed,n/a,66698,late leaves moved up the tree; pass-through registers 13 ps later; not kept
backend-3,0651914 RTL with eb1bc93 scripts,4_cts,-16.0,-54.8,2.5,n/a,not routed,n/a,64691,3582 hold buffers (1193 at SRAM inputs); mean register clock arrival 349.1 ps slow
backend-3,0651914 RTL with eb1bc93 scripts,5_1_grt,-25.9,-426.5,-21.2,0,not routed,n/a,n/a,after repair on global-route parasitics; before it -53.8 ps setup and -71.7 ps hold; 32.3% usage; 790432 um
backend-3,0651914 RTL with eb1bc93 scripts,5_2_route,n/a,n/a,n/a,0,0 router violations after 9 passes,n/a,n/a,2 h 47 min at 12 threads; 671287 um; 809444 vias
backend-3,0651914 RTL with eb1bc93 scripts,6_final sign-off,-35.5,-512.3,-12.4,0,0 (drc on 61 of 304 windows),9665,66403,SIGNOFF FAIL: slack clocks (port skew 96.5 ps; clock slew 94.3 ps) electrical (27 pins over 320 ps) ir (VSS 3.30%); 24 checks pass
synth-l4,ee7aa81 RTL with LANES=4,1_synth,n/a,n/a,n/a,n/a,not routed,7440 cells without macros,55613,trial synthesis of four lanes with flow/synth.tcl
synth-l3,ee7aa81,1_synth,n/a,n/a,n/a,n/a,not routed,7262,53510,trial synthesis of three lanes; nearer the 49000 estimate so implemented
ir-a,backend-3 database with the grid of b318141,6_final ir only,n/a,n/a,n/a,n/a,n/a,n/a,66403,signoff --only ir: VDD 2.87% (20.1 mV) VSS 2.51% with 238 supply points a rail; worst at two SRAM clock buffers in a channel
cts-b,0651914 RTL; split gates; tree on the port net only,4_cts before repair,n/a,n/a,n/a,n/a,n/a,n/a,n/a,placement parasitics: skew 82.7 ps at SS; port registers -23 to +47 ps; gate lead 44 ps
cts-i,0651914 RTL; as cts-b with strip trees and free-register matching,4_cts before repair,-185.6,-35178.6,-116.6,n/a,n/a,n/a,n/a,placement parasitics: skew 124 ps at SS; strips -1 to +2 ps; north-east quarter up to +81 ps
cts-l,0651914 RTL; as cts-i with gates sized by load,4_cts,-0.1,-0.1,4.8,n/a,n/a,n/a,63922,placement parasitics: skew 118 ps at SS; 5964 hold buffers; late subtrees then moved by script: skew 79 ps
eco-e,backend-3 routed database,5_3_eco trial,-42.7 before,-944.7 before,-12.4 before,n/a,crashed in detailed route,n/a,n/a,buffers on the routed database: router crashed (exit 139) then 1.2 million violations; ECO changed to Vt swaps only
cts-m,0651914 RTL; flow/cts.tcl of b318141 (subtree balancing and branch matching),4_cts,-5.3,-10.0,4.8,n/a,n/a,n/a,62778,placement parasitics: skew 60.9 ps at SS and 59.7 at FF; port registers -24 to +23 ps at SS; strips -5 to -2 ps; 4822 hold buffers (529 at SRAM inputs)
closing-a,1e1ae15,5_1_grt,-71.4,-336.5,n/a,0,not routed,n/a,58806 after the tree,clean clone; stopped after global route: schedule address adder (ripple; fixed by the prefix map) and SRAM clocks hung on the free registers' subtree (hold -102.9 ps at FF before repair)
closing-b,138c47f then 7d03fef (tree) then c3438a8 (ECO),5_1_grt,-14.9,-18.5,8.9,0,not routed,n/a,57663 after the tree,clean clone; usage 28.3%; 1819 hold buffers at global route
closing-b,7d03fef,5_2_route,n/a,n/a,n/a,0,0 router violations,n/a,n/a,41 min at 12 threads; 577759 um; 720852 vias
closing-b,c3438a8,6_final sign-off,-7.7,-12.0,0.06,0,0 (drc on the sampled windows),8853,59523,SIGNOFF FAIL: 23 pass; slack (2 endpoints) and electrical (54 scan_en pins at SS) open; ir 1.81%; port skew 35.9 ps; clock slew 59.2 ps
grt-margin,a7bb796 with slew margin 20% and setup margin 10 ps at global route (committed after),6_final partial sign-off,-2.1,-2.1,0.1,0,0 router violations,n/a,n/a,closing-b's tree database; routed -15.6 ps before the ECO; slack (1 endpoint) and electrical (9 pins at FF only; worst 324 ps) open; clocks ir routing pass
closing-c,82222e5,5_1_grt,-6.2,-6.2,5.8,0,not routed,n/a,n/a,clean clone; margins 30% slew and 25 ps setup; worst sched_addr_q[35] (ripple adder; fixed in RTL at d30c0e8); usage 28.66%
closing-c,82222e5,5_2_route,-10.5,-10.5,-2.3,0,0 router violations,n/a,n/a,50 min at 12 threads (46 min 28 s in the router's count); 584827 um; 729216 vias
closing-c,82222e5,6_final sign-off,5.9,0,1.8,0,0 (drc on the sampled windows),8947,60594,SIGNOFF FAIL: 24 pass; slack met (pending row stale); clocks (clock pin slew 63.0 ps at TT on 4 pins); electrical (one 101-load scan_en net: 50 pins at FF worst 383 ps); ir 1.81%; port skew 28.3 ps
closing-d first tree,c972126,4_cts,0.1,0,-42.8,n/a,not routed,n/a,n/a,stopped in global route: m_axi_rready_reg 58 ps after the mean at FF behind a 50 um register cluster (leaf wire 137 ps at FF); hold from rst_n unrepairable without breaking setup
cts35,c972126 with register clusters of at most 35 um (committed at 50474cd),4_cts,0.2,0,4.9,n/a,not routed,n/a,n/a,closing-d's scan database; port registers -12.2 to +12.8 ps from the mean at FF (was +41.7); global skew 83.8 ps SS and 61.0 FF on placement parasitics
eco-clk,50474cd ECO on closing-c's routed database,5_3_eco,0.7,0,1.8,n/a,n/a,n/a,n/a,clock pin slew step: one ICGx5 R to L to SL; 0 clock pins over 58 ps at TT; sign-off not run
closing-d,50474cd (RTL d30c0e8),5_1_grt,-0.9,-0.9,2.1,0,not routed,n/a,n/a,clean clone; tree rebuilt with 35 um register clusters; fanout limit 40 left 8667 pins over the slew limit (counted in trial grt-pass2)
closing-d,50474cd (RTL d30c0e8),5_2_route,-12.6,-32.3,-0.4,0,0 router violations,n/a,n/a,41 min at 12 threads; 593670 um; 743713 vias; 3440 pins over the slew limit before the ECO
closing-d,50474cd (RTL d30c0e8),6_final sign-off,7.3,0,0.4,0,0 (drc on the sampled windows),9020,61823,SIGNOFF FAIL: 25 pass; slack met (pending row stale); clocks pass (56.7 ps; port skew 33.9 ps); electrical open (344 pins at SS; worst 406 ps); ir 2.04%
grt-pass2,closing-d's global-route database with one more repair_design pass (committed at c65c70d),5_1_grt,n/a,n/a,n/a,0,not routed,n/a,n/a,3 threads; pins over the slew limit 8667 -> 0 and 0 after the incremental route
closing-e,c65c70d (closing-d's databases to the tree),5_1_grt,-10.9,-58.5,-16.3,0,not routed,n/a,n/a,second repair_design pass: 0 pins over the slew limit; 1483 hold buffers; legalization and incremental route moved setup +19.3 -> -10.9 and hold +10.0 -> -16.3 ps
closing-e,c65c70d (closing-d's databases to the tree),5_3_eco,-11.3,-26.6,-3.0,0,0 router violations,n/a,n/a,routed -18.7 ps setup and -11.9 ps hold at FF; 32 min detailed route; 594277 um; 748215 vias; 2 clock pins over 58 ps at TT; sign-off not run
closing-f,d6b1b5d (closing-d's databases to the tree),5_1_grt,12.4,0,5.0,0,not routed,n/a,n/a,global route at 3 threads; repair round 2 after legalization; 0 pins over the slew limit
closing-f,d6b1b5d (closing-d's databases to the tree),5_3_eco,-2.4,-4.4,1.1,0,0 router violations,n/a,n/a,routed -22.2 ps; 34 min detailed route at 12 threads; 594465 um; 748944 vias; no slew or clock slew miss; the resizer stopped on a resize
eco-setup,673b129 ECO on closing-f's routed database (3 threads),5_3_eco,1.4,0,1.1,n/a,n/a,n/a,n/a,setup Vt swaps along failing paths; the same figures at 12 threads in closing-f
closing-f,673b129 (ECO; earlier stages as above),6_final sign-off,1.4,0,1.1,0,0 (drc on the sampled windows),9251,62747,SIGNOFF PASS: 27 passed; pending empty; ir 2.01%; port skew 36.3 ps; clock slew 57.6 ps; skew 115.3 ps; handoff views built and checked
closing-f release,673b129,6_final signoff --release,1.4,0,1.1,0,0 (drc on the sampled windows),9251,62747,SIGNOFF PASS: 28 passed (record passes); 16 min at -j 10; tagged v1.1
closing-g,15c7957 (RTL and flow of 673b129; empty build folder),5_1_grt,12.4,0,5.0,0,not routed,n/a,n/a,one make signoff from an empty build folder at 8/8/12 threads; global route 31 min; figures equal to closing-f's
closing-g,15c7957,5_3_eco,1.4,0,1.1,0,0 router violations,n/a,n/a,routed -22.2 ps; detailed route 35 min in the router's count; 594465 um; 748944 vias; final DEF equal to closing-f's
closing-g,15c7957,6_final sign-off,1.4,0,1.1,0,0 (drc on the sampled windows),9251,62747,SIGNOFF PASS: 27 passed; pending empty; project checks pass; 1 h 54 min to the end of the checks; runs/signoff.csv rewritten
closing-h,8c44bd6 (comments changed only; empty build folder),6_final sign-off,1.4,0,1.1,0,0 (drc on the sampled windows),9251,62747,SIGNOFF PASS: 27 passed; pending empty; project checks pass; 1 h 20 min; final DEF and every sign-off figure equal to closing-g's
closing-h release,8c44bd6,6_final signoff --release,1.4,0,1.1,0,0 (drc on the sampled windows),9251,62747,SIGNOFF PASS: 28 passed (record passes); 10 min at -j 12; tagged v1.2
tB,0f90c45 (trial; tree of closing-h's scan database),4_cts,0.3,0,5.0,n/a,not routed,n/a,n/a,layers M5-M7 and leaf matching: register spread at SS on placement parasitics 28.5 ps; 2294 hold buffers at the tree; global route before repair -45.0/-28.7 ps
tB2,0f90c45 (trial),4_cts,0.3,0,5.0,n/a,not routed,n/a,57300,tB with delay cells for hold: 1273 hold buffers at the tree
closing-i,0f90c45 (empty build folder),5_1_grt,26.4,0,6.4,0,not routed,n/a,59670,global route on its own clock estimate; 2195 hold buffers
closing-i,0f90c45,5_3_eco,25.0,0,0.5,0,0 router violations,n/a,59670,routed 9.9/-3.5 ps; detailed route 27 min 41 s; 586457 um; 731130 vias
closing-i,0f90c45,6_final sign-off,23.9,0,3.9,0,0 (drc on the sampled windows),9086,59670,SIGNOFF FAIL: clocks (clock pin slew 71.6 ps at TT on 4 pins) and goals (hold 3.9 ps); skew 54.0 ps; power 191.88 mW; 1 h 21 min
tC,0f90c45 with the clock estimate of a4578b9 (trial; tree of closing-i),5_1_grt,24.4,0,9.5,0,not routed,n/a,59282,clock nets on the placement estimate at global route: before repair -24.4/+1.7 ps; 1840 hold buffers
closing-j,a4578b9 (empty build folder),5_1_grt,24.4,0,9.5,0,not routed,n/a,59282,clock nets on the placement estimate; 1840 hold buffers
closing-j,a4578b9,5_3_eco,23.0,0,-2.9,0,0 router violations,n/a,59282,routed 17.0/-6.9 ps; detailed route 29 min 45 s; 585916 um; 729397 vias
closing-j,a4578b9,6_final sign-off,23.0,0,0.25,0,0 (drc on the sampled windows),9043,59282,SIGNOFF FAIL: clocks (clock pin slew 69.2 ps at TT on 4 pins) and goals (hold 0.25 ps); skew 41.0 ps; power 191.83 mW; 1 h 23 min
tG,3b886f7 without its hold margin (trial; tree of closing-i),5_1_grt,n/a,n/a,n/a,0,not routed,n/a,n/a,clock pin slew step: 78 gates over 60 ps at SS; 25 split and 53 to a faster Vt; incremental route and repair_design ran; stopped in repair_timing
closing-k,3b886f7 (empty build folder),5_1_grt,n/a,n/a,n/a,0,not routed,n/a,57325 before repair,stopped in global route: an 18 ps hold margin put 6468 endpoints under repair
closing-l,6d33084 (empty build folder),5_1_grt,24.8,0,12.4,0,not routed,n/a,59894,slew step 25 split and 53 swapped; 1180 endpoints under 13 ps; 2429 hold buffers
closing-l,6d33084,5_3_eco,23.5,0,-1.6,0,0 router violations,n/a,59894,routed 13.9/-5.7 ps; detailed route 34 min 8 s; 586937 um; 733409 vias; no clock pin over 54 ps at TT
closing-l,6d33084,6_final sign-off,21.4,0,0.09,0,0 (drc on the sampled windows),9109,59894,SIGNOFF FAIL: goals only (hold 0.09 ps against the 5 ps goal; pending); skew 48.3 ps; clock pin slew 48.3 ps; power 191.92 mW; project checks pass
closing-m,c8f3250 (empty build folder),5_3_eco,23.5,0,-1.6,0,0 router violations,n/a,59894,routed 13.9/-5.7 ps; detailed route 25 min 28 s; 64 hold swaps to a slower Vt
closing-m,c8f3250,5_4_eco_route,23.4,0,7.9,0,0 router violations,n/a,60012,three routed rounds (29.7/30.2/30.9 min): hold at FF -1.6 to 7.3/8.7/7.9 ps; setup 19.3/14.9/23.4 ps; 118 delay cells
closing-m,c8f3250,6_final sign-off,19.1,0,8.6,0,0 (drc on the sampled windows),9121,60012,SIGNOFF FAIL: goals (setup 19.1 ps against the 20 ps goal; hold row to remove); skew 48.0 ps; clock pin slew 54.0 ps; power 191.94 mW; project checks pass
closing-n,03cd7c7 (closing-m's folder from the cell ECO),5_3_eco_route,n/a,n/a,n/a,n/a,not routed,n/a,n/a,crashed (signal 11) after the extraction of round 1; commit reverted in 9a48f35
closing-o,"5877b9d, resumed at 8648fcf from 5_3",6_final sign-off,-16.2,-16.7,-22.0,0,0 (drc on the sampled windows),9144,60157,"SIGNOFF FAIL: slack and goals; the Vt swaps and the routed ECO round timed ideal clocks (SDC copy without set_propagated_clock, mended in 936a4c6); shift mode with scan_en free, +220 ps at SS on scan_en; power 192.4 mW"
closing-p,"936a4c6 on closing-o's 5_2_route.odb, ECO_ROUTED_ROUNDS=1, ROUTE_THREADS=14",6_final sign-off,14.6,0,7.4,0,0 (drc on the sampled windows),9142,60133,"SIGNOFF FAIL: goals (setup 14.6 ps against 20, power 192.37 mW against 192.2); every timing item passes in both modes; stage and sign-off setup agree; shift clocks every flop, +220 ps on scan_en; make handoff and handoff-sdc-check pass; project checks pass"
