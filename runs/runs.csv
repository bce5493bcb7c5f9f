run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
R01,tve_slice,e0bede0,place,13.8,0,-40.3,n/a,n/a,23514,55100,first full-size synthesis (52940 cells) and placement; ideal clock
R02,tve_top,bef44d9,place,-10.2,-33.2,24.0,n/a,n/a,150502,56043,first top placement; ingress queue read and release head read are the long paths
R03,tve_slice,b07dd0e,place,41.4,0,n/a,n/a,n/a,24559,56915,round split over both cycles and registered ports
R04,tve_top,4d37a06,place,21.4,0,n/a,n/a,n/a,150502,52970,after pipelining the top's long paths
R05,tve_top,a2c377c,global route,-34.5,-1138,n/a,74635,n/a,150502,n/a,band 21.6 um overflows beside the replay queue; band raised to 43.2 um
R06,tve_slice,a2c377c,signoff timing,19.1,0,5.1,0,0,25605,n/a,clock slew 144.7 ps at TT and scan_en slew 494 ps fail
R07,tve_top,d86d220,detailed route,n/a,n/a,n/a,0,717-1870,162587,n/a,markers at every slice pin; abstract obstructions reach below the outline
R08,tve_slice,d86d220,GDS and signoff timing,30.5,0,10.6,0,0,25605,64289,slice routed clean; sign-off slack and clocks pass
R08,tve_top,d86d220,GDS and signoff timing,5.9,0,11.7,0,0,162587,64631,top routed clean after the ECO stage; sign-off slack and clocks pass
R09,tve_slice,0de976b,whole signoff,19.0,0,8.7,0,0,25605,63984,26 checks pass; design failed on a description corrected after the run started
R09,tve_top,0de976b,whole signoff,25.8,0,11.6,0,0,162587,279239,27 checks pass; crossings failed for want of entries then added; levels failed on the slice run
R10,tve_top,b305139,place,23.1,0,n/a,n/a,n/a,162587,n/a,spare bands per region and 70 grid groups: farthest cell 16.8 um (was 31.3); spare gates protected before placement
R11,tve_top,b10b5f1,global route,2.1,0,n/a,n/a,n/a,162587,n/a,key offer flags and per-slice key and epoch registers; was -27.7 to -30.9 at global route
R12,both,4071206,final,13.4,0,n/a,0,n/a,162587,n/a,clock tree slew at SS: slice 57.1 ps top 53.9 ps against 60 (R09 92.4 and 95.4)
R14,tve_slice_a1,768cd18,eco,5.6,0,10.0,n/a,n/a,25605,n/a,A1 slice ECO mapped by register place: own path -94.4 -> +62.2 ps
R13,tve_slice,b24e562,make signoff,17.1,0,10.5,0,0,25605,56954,SIGNOFF PASS tve_slice from a new clone with an empty build folder
R13,tve_top,b24e562,make signoff,23.0,0,11.5,0,n/a,162587,54988,whole run killed for want of memory; partial run failed crossings (chain end) and sdc (clock pin driver)
R15,tve_top,e7d4bd3,final,20.7,0,5.8,n/a,n/a,162587,65313,ring clock pin set apart with a spacing rule: root input 90.1 -> 77.5 ps at SS; not adopted
R16,tve_top_a1,e7d4bd3,eco,-306.7,n/a,n/a,n/a,n/a,162587,n/a,sticky bit set gate at the port with four spare inverters: slew 454 -> 272 ps but set path -306.7 ps at SS; not adopted
R17,tve_slice,4140882,make signoff,17.1,0,10.5,0,0,25605,56954,SIGNOFF PASS tve_slice from a new clone with both steppings
R17,tve_slice_a1,4140882,make signoff,12.5,0,10.1,0,0,25605,56886,SIGNOFF PASS tve_slice_a1 (run again by hand after the kernel killed the first for want of memory)
R17,tve_top,4140882,make signoff,4.4,0,11.6,0,0,162587,54988,SIGNOFF PASS tve_top (run again by hand and alone after the kernel killed the first for want of memory)
R18,tve_top_a1,b3003e8,eco,6.9,0,11.6,0,n/a,162587,n/a,sticky bit set inputs through two spare inverters each at 80 and 90% of the way with the long parts on M6-M7: electrical and frozen pass in --only runs; set gate slew 454 -> 108 ps in the flow timer
R19,tve_slice,2ccde22,make signoff,17.1,0,10.5,0,0,25605,56954,SIGNOFF PASS tve_slice in one make signoff from a new clone; release run SIGNOFF PASS
R19,tve_slice_a1,2ccde22,make signoff,12.5,0,10.1,0,0,25605,56886,SIGNOFF PASS tve_slice_a1; release run SIGNOFF PASS
R19,tve_top,2ccde22,make signoff,4.4,0,11.6,0,0,162587,54988,SIGNOFF PASS tve_top; release run SIGNOFF PASS (by hand after make signoff)
R19,tve_top_a1,2ccde22,make signoff,6.9,0,11.6,0,0,162587,54896,SIGNOFF PASS tve_top_a1 (first whole run); own clock report fails on core clock 61.8 ps at SS and ring root; release run killed for want of memory and not made again (replaced by R20)
R20,tve_slice_a1,6117742,signoff,12.5,0,10.1,0,0,25605,56886,A1 rebuilt in the working build with clock-spacing blockages in the ECO routing session; DEF equal to R19's; SIGNOFF PASS; release run SIGNOFF PASS
R20,tve_top_a1,6117742,signoff,4.7,0,11.6,0,0,162587,54896,SIGNOFF PASS tve_top_a1; own clock report core clock 58.0 ps at SS (R19 61.8); ring root still fails; release run SIGNOFF PASS
R21,tve_slice,c05b02c,make signoff,17.1,0,10.5,0,0,25605,56954,SIGNOFF PASS tve_slice (27; lock check not applicable: no lock beside the new clone; lock alone PASS); DEF equal to R19's; release run SIGNOFF PASS (29)
R21,tve_slice_a1,c05b02c,make signoff,12.5,0,10.1,0,0,25605,56886,SIGNOFF PASS tve_slice_a1 (28; lock not applicable as above; lock alone PASS); DEF equal to R19's; release run stopped for want of memory
R21,tve_top,c05b02c,make signoff,4.4,0,11.6,0,0,162587,54988,SIGNOFF PASS tve_top (28; lock not applicable as above; lock alone PASS); DEF equal to R19's
R21,tve_top_a1,c05b02c,make signoff,4.7,0,11.6,0,0,162587,54896,SIGNOFF PASS tve_top_a1 (30; lock PASS); DEF equal to R20's; make signoff took 367 min and ended in error on the own clock report (ring root)
R22,tve_top,c05b02c,release,4.4,0,11.6,0,0,162587,54988,release run on R21's build: SIGNOFF PASS (30; lock 2 of 2; record 18 of 18); 104 min beside the A1 slice's release
R22,tve_top_a1,c05b02c,release,4.7,0,11.6,0,0,162587,54896,release run on R21's build: SIGNOFF PASS (31; lock 1 of 1; record 18 of 18; frozen 10 of 10); 116 min
R22,tve_slice_a1,c05b02c,release,12.5,0,10.1,0,0,25605,56886,release run on R21's build at two jobs (a run at six stopped by the memory guard beside the A0 top's): SIGNOFF PASS (30; record 17 of 17); mutants 93.3%/90.0% at release
R23,tve_top,abaf4bc,final,3.0,0,12.3,0,0,162587,n/a,top placed anew after the reset handshake change: -4.7 ps at the verdict clock gate's enable before its SLVT swap; own clock report 63.2 ps at SS on clknet_5_1_0_core_clk
R23,tve_top_a1,0111050,eco,-1.6,-1.6,12.3,n/a,0,162587,n/a,A1 sticky bit's set through inverter OAI and AOI on the new A0 top (read gate placed by its load: was -33.9); not adopted
R23,tve_slice,abaf4bc,signoff,17.1,0,10.5,0,0,25605,56954,SIGNOFF PASS tve_slice (28; lock PASS); layout unchanged by the handshake and shift-constraint changes; flat shift timing now reaches all 78309 registers
R23,tve_top,0111050,signoff,12.2,0,11.3,0,0,162587,54860,SIGNOFF PASS tve_top (29; lock PASS); SLVT verdict clock gate and tree-buffer twins in the ECO stage; X check with traffic passes on the netlist
R24,tve_slice_a1,b11d423,signoff,12.5,0,10.1,0,0,25605,56886,SIGNOFF PASS tve_slice_a1 (29; lock PASS); both steppings rebuilt in an empty build folder from b11d423; FF setup +264.0 (R23 +240.3)
R24,tve_top,b11d423,final,12.4,0,12.3,n/a,0,162587,n/a,A0 top built again in an empty folder: 67105 cells and 10721.1 um2 and flat timing equal to R23; picture differs from the committed one in 1218 pixels
R24,tve_top_a1,b11d423,signoff,11.3,0,11.3,0,0,162587,54887,SIGNOFF PASS tve_top_a1 (30; lock PASS; frozen 10 of 10); levels read this run's A1 slice report
R25,tve_slice,347cca8,signoff,17.1,0,10.5,0,0,25605,56954,SIGNOFF PASS tve_slice (28; lock PASS) inside make signoff from an empty build folder; figures equal R23's; own checks of both steppings on this build as R23's except the ring clock root
R25,tve_top,347cca8,signoff,12.2,0,11.3,0,0,162587,54860,SIGNOFF PASS tve_top (29; lock PASS) run alone after the kernel killed its run beside the A1 slice's; recorded figures equal R23's
R25,tve_slice_a1,347cca8,signoff,12.5,0,10.1,0,0,25605,56886,SIGNOFF PASS tve_slice_a1 (29; lock PASS; frozen 10 of 10) alone in R25's build; FF setup +240.3 as R23 (R24 +264.0)
R25,tve_top_a1,347cca8,signoff,11.3,0,11.3,0,0,162587,54887,SIGNOFF PASS tve_top_a1 (30; lock PASS; frozen 10 of 10); all four levels and both steppings' own checks on one build, clock report failing on the ring root only
R26,tve_top,18daabf,final,n/a,n/a,n/a,n/a,1,162587,n/a,R25's top built again on a new machine: scripts/metal_gaps.drc finds a 14 nm M3 gap at (143.905 43.176) under a slice via enclosure; clock report on sign-off's extraction: ring root 87.4 ps SS and 62.2 TT; core 67.8 SS and 60.3 TT
R26,tve_slice,258376b,signoff,17.1,0,10.5,0,0,25605,56954,SIGNOFF PASS tve_slice (28; lock PASS); layout as R25; own deck metal_gaps passed on the whole GDS
R26,tve_slice_a1,258376b,signoff,12.5,0,10.1,0,0,25605,56886,SIGNOFF PASS tve_slice_a1 (29; lock PASS; frozen passed); beside the A0 slice's run at 6 jobs each
R26,tve_top,d4bae02,signoff,26.6,0,17.4,0,0,162587,54860,SIGNOFF PASS tve_top (29; lock PASS); abstract with the slice's overhangs; repeaters on one trunk net; ring pin apart with 3x spacing; hold repaired to 15 ps; clock report fails only the ring port and root at SS (74.1 and 76.7 ps)
R26,tve_top_a1,d4bae02,signoff,n/a,n/a,n/a,n/a,n/a,162587,n/a,first A1 top run stopped after its frozen check failed (8 of 10): the ECO now changes M1 vias of four other A0 nets of its list; frozen.except updated (202326b) and the run started again
R26,tve_top_a1,d4bae02,signoff,n/a,n/a,n/a,0,n/a,162587,n/a,second A1 top run with the frozen list of 202326b: frozen passes; electrical fails u_spare_grid[43].u_group.u_inv_1/A at 407 ps SS (Liberty 320) on 55 fF from the verdict port BUFx3; not signed off
R27,tve_top_a1,0e21b4d,final,18.9,0,8.4,n/a,0,162587,68045,A1 top ECO with a BUFx2 ahead of each set input's inverter pair and the read OAI22 off its tie net: 0 router markers and 0 changed-net pins over a limit in the flow's final stage (the first ECO of this build stopped there on 3 M2 markers)
R27,tve_top_a1,ade5de2,signoff,26.6,0,17.4,0,0,162587,54887,first A1 top run: 27 passed with electrical (worst 200.7 ps SS at u_spare_grid[43].u_group.u_inv_1/A) routing and frozen; power ir and levels errors for want of the A1 slice's report in the rebuilt A1 tree
R27,tve_slice_a1,ade5de2,signoff,12.5,0,10.1,0,0,25605,56886,SIGNOFF PASS tve_slice_a1 (29; lock PASS; frozen passed); layout as R26
R27,tve_top_a1,ade5de2,signoff,26.6,0,17.4,0,0,162587,54887,SIGNOFF PASS tve_top_a1 (30; lock PASS; frozen passed; levels reads the A1 slice's PASS); IR 0.913/1.314%; power 329.5 mW; run after the A1 slice alone
