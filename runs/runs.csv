run,commit,E,stage,wns_ps,tns_ps,worst_hold_ps,overflow,router_drc,std_cell_area_um2,instances,record
synth-e64,fb1decf,64,synthesis,,,,,,,54214,sizing.rst
synth-e96,c5e56ec,96,synthesis,,,,,,11787,70050,sizing.rst
place-e64-early,uncommitted RTL before fb1decf,64,placement,-212.1,-6818.9,,,,,,first_placement.rst
place-e64,fb1decf,64,placement,0,0,23.1,,,11282,66326,first_placement.rst
place-e96,c5e56ec,96,placement,0,0,15.9,,,14433,83584,first_placement.rst
route-e96-a,deff890 with the flow before 273e645 (THREADS=8),96,detailed route,+6.6,0,+4.7,140 tracks on 139 edges (adjusted capacity; free tracks left),4,15882,99475,routed.rst
route-e96-b,30d5012 (THREADS=4),96,detailed route,+34.4,0,+2.3,120 tracks on 118 edges (adjusted capacity; free tracks left),0,15867,99943,routed.rst
route-e96-c,2e245f7 (THREADS=4),96,final layout,+14.7,0,+4.6,124 tracks on 123 edges (adjusted capacity; free tracks left),0,15900,100239,signoff_first.rst
route-e96-d,frozen outline (THREADS=4),96,final layout,+19.6,0,+5.5,135 tracks on 134 edges (adjusted capacity; free tracks left),0,16006,101051,signoff_first.rst
signoff-frozen,31afa70 (layout of route-e96-d rebuilt; THREADS=4),96,whole sign-off,+38.2,0,+0.7,,0,16006,101051,signoff_frozen.rst
route-e96-e,1733aba (intake admission; 10 ps hold margin; THREADS=4),96,final layout,+1.8,0,+8.9,255 tracks on 254 edges (adjusted capacity; free tracks left),0,16029,101173,signoff_base.rst
signoff-base,1733aba (layout of route-e96-e; THREADS=4),96,whole sign-off,+9.1,0,+5.7,,0,16029,101173,signoff_base.rst
signoff-eco,d706824 (ECO of route-e96-e; THREADS=4),96,whole sign-off (ECO),+13.7,0,+5.7,,0,16030,101182,eco.rst
release-base,2d4a10d (THREADS=4),96,whole sign-off --release,+9.1,0,+5.7,,0,16029,101173,release.rst
release-eco,2d4a10d (THREADS=4),96,whole sign-off --release (ECO),+13.7,0,+5.7,,0,16030,101182,release.rst
place-fast,c062298 (1.25 GHz grade; THREADS=4),96,placement (ideal clocks),+49.6,0,+14.1,,,,84990,fast.rst
route-fast-1,c062298 (grade; hold margin 3 ps with padding; THREADS=4),96,final layout,+34.2,0,+6.0,,0,16144,101966,fast.rst
route-fast-2,9ea3c5f (grade; hold misses only at 6 ps; THREADS=4),96,final layout,+37.3,0,+2.4,1320 tracks on 1256 edges (adjusted capacity; free tracks left),0,15802,97160,fast.rst
signoff-fast-slack,9ea3c5f (layout of route-fast-2; THREADS=4),96,sign-off slack electrical clocks,+40.4,0,+3.2,,,15802,97160,fast.rst
signoff-fast,1e76385 (layout of route-fast-2; THREADS=4),96,whole sign-off --record (grade),+40.4,0,+3.2,,0,15695,97160,fast.rst
release11-base,94f7646 (THREADS=4),96,whole sign-off --release,+9.1,0,+5.7,,0,16029,101173,release.rst
release11-eco,94f7646 (THREADS=4),96,whole sign-off --release (ECO),+13.7,0,+5.7,,0,16030,101182,release.rst
release11-fast,94f7646 (THREADS=4),96,whole sign-off --release (grade),+40.4,0,+3.2,,0,15695,97160,release.rst
eco2-patch,1176ac6 (ECO of release 1.1; THREADS=4),96,functional ECO patch at global route (ats-eco2),,,,17,,,,eco2.rst
eco2-patch-padding,1176ac6 with one site of padding on new cells (not kept),96,functional ECO patch at global route (ats-eco2),,,,13,,,,eco2.rst
eco2-repair,1176ac6 (THREADS=4),96,functional ECO repair at global route (ats-eco2),+3.1,0,+10.0,36,,,,eco2.rst
eco2-route,1176ac6 (THREADS=4),96,functional ECO routed and extracted (ats-eco2),+6.1,0,+8.9,,0,,101321,eco2.rst
signoff-eco2,44fa66d (layout of 1176ac6; THREADS=4),96,whole sign-off --record (ats-eco2),+13.7,0,+5.7,,0,15942,101321,eco2.rst
release12-eco2,d61cab8 (THREADS=4),96,whole sign-off --release (ats-eco2),+13.7,0,+5.7,,0,15942,101321,release.rst
release12-base,d61cab8 (THREADS=4),96,whole sign-off --release,+9.1,0,+5.7,,0,16029,101173,release.rst
release12-eco,d61cab8 (THREADS=4),96,whole sign-off --release (ECO),+13.7,0,+5.7,,0,16030,101182,release.rst
release12-fast,d61cab8 (THREADS=4),96,whole sign-off --release (grade),+40.4,0,+3.2,,0,15695,97160,release.rst
signoff-eco2-b,4b5bba7 (layout of 1176ac6; THREADS=4),96,whole sign-off (ats-eco2; bench after release 1.2),+13.7,0,+5.7,,0,15942,101321,eco2.rst
eco2-faults,4b5bba7 (THREADS=4),96,13 hand faults in the revision's RTL through its bench: 12 caught,,,,,,,,eco2.rst
lp-1,b16ccc5 (memory clock gates; hold misses only; THREADS=4),96,final layout,-35.2,-78.1,+8.6,,0,15923,99773,lp.rst
signoff-lp-power1,b16ccc5 (layout of lp-1; THREADS=4),96,sign-off power (127.8 mW),,,,,,,,lp.rst
signoff-early-lp,b16ccc5 (placement of lp-1; THREADS=4),96,sign-off --early on the placement: lock placement constrained sdc pass,,,,,,,,lp.rst
signoff-lp-bench,398b3b4,96,sign-off bench on the revision's RTL: 16 of 16; copies with the gate enable tied high or opened by ce_in && we_in fail every run,,,,,,,,lp.rst
lp-2,bc94c9c (and the grade's entry search; THREADS=4),96,final layout,+41.6,0,+4.1,,0,15939,100410,lp.rst
signoff-lp-r2,bc94c9c (layout of lp-2; THREADS=4),96,sign-off slack electrical power clocks (127.2 mW),+44.5,0,+0.5,,,,100410,lp.rst
lp-3,366ac7d (and 12 ps hold margin on fill and AXI4-Lite inputs; THREADS=4),96,final layout,+36.4,0,+4.5,,0,15904,100508,lp.rst
signoff-lp,366ac7d (layout of lp-3; THREADS=4),96,whole sign-off --record (ats-lp; 127.2 mW),+37.6,0,+2.9,,0,15797,100508,lp.rst
lp-checks,366ac7d (layout of lp-3; THREADS=4),96,own checks: flow scan shift and capture reset equivalence floorplan SLVT: all pass,,,,,,,,lp.rst
ci-lp,9302ae2 (clean checkout; empty HOME; THREADS=4),96,.ci/run: 24 passed 0 failed in 2007 s; base ECO grade and injection-count layouts equal to the released ones by SHA-256,,,,,,,,lp.rst
refbuild-12,d61cab8 (clean build beside release 1.3; THREADS=4),96,base ECO grade and injection-count layouts: 1_synth.v 6_final.def 6_final.v equal to release 1.3's by SHA-256,,,,,,,,release.rst
refbuild-lp,366ac7d (clean build beside release 1.3; THREADS=4),96,low-power layout: 1_synth.v 6_final.def 6_final.v equal to release 1.3's by SHA-256,,,,,,,,release.rst
lock13,5d6c641 (checkout beside the locked copies),96,signoff --only lock on all five configurations: pass,,,,,,,,release.rst
release13-base,5d6c641 (THREADS=4),96,whole sign-off --release,+9.1,0,+5.7,,0,16029,101173,release.rst
release13-eco,5d6c641 (THREADS=4),96,whole sign-off --release (ECO),+13.7,0,+5.7,,0,16030,101182,release.rst
release13-fast,5d6c641 (THREADS=4),96,whole sign-off --release (grade),+40.4,0,+3.2,,0,15695,97160,release.rst
release13-eco2,5d6c641 (THREADS=4),96,whole sign-off --release (ats-eco2),+13.7,0,+5.7,,0,15942,101321,release.rst
release13-lp,5d6c641 (THREADS=4),96,whole sign-off --release (ats-lp),+37.6,0,+2.9,,0,15797,100508,release.rst
area-lp,4265e7b (THREADS=4),96,area by kind and region of the low-power layout (rebuilt; equal to release 1.3's),,,,,,15904,100508,compact.rst
compact-a1,4f4a68f without flow/port_buffer_places.tcl (THREADS=4),96,global route (compact outline; gate missed),-30.5,-57.9,+9.5,5,,15573,94185,compact.rst
compact-a2,4f4a68f (THREADS=4),96,route with route fix (first global route overflow 675),+27.5,0,+4.0,675,0,15683,96021,compact.rst
signoff-compact-1,4f4a68f (layout of compact-a2; THREADS=4),96,whole sign-off --record (ats-compact): ERROR in 7 checks (tie nets named as their cells),,,,,0,,,compact.rst
compact-a2b,8b3a080 (THREADS=4),96,route with route fix (compact-a2 with the tie nets renamed),+27.5,0,+4.0,675,0,15683,96021,compact.rst
signoff-compact,8b3a080 (layout of compact-a2b; THREADS=4),96,whole sign-off --record (ats-compact; 127.7 mW; 77665 um2),+27.0,0,+4.6,,0,15580,96021,compact.rst
release14-base,ad720b9 (THREADS=4),96,whole sign-off --release (base; release-narrow steps),+9.1,0,+5.7,,0,15922,101173,release.rst
release14-compact,ad720b9 (THREADS=4),96,whole sign-off --release (ats-compact; release-narrow steps),+27.0,0,+4.6,,0,15580,96021,release.rst
release14-eco,ad720b9 (THREADS=4),96,whole sign-off --release (ECO; release-narrow steps),+13.7,0,+5.7,,0,15923,101182,release.rst
order-base-1,3f6add5 (THREADS=4),96,global route; stopped at the detailed-route gate (ripple search of the idle entry),-45.8,-2868.6,+9.9,,,,,order.rst
order-compact-1,3f6add5 (THREADS=4),96,clock tree repair; stopped (ripple search of the next held completion at the hold buffer's read address),-269.5,-8193.9,,,,,,order.rst
order-lp-1,3f6add5 (THREADS=4),96,clock tree repair started at -301.1 ps; stopped,,,,,,,,order.rst
order-base-2,bcf0c70 (THREADS=4),96,route (flow report),+42.6,0,+6.5,242,0,17117,110966,order.rst
order-fast-2,bcf0c70 (THREADS=4),96,route (flow report; 800 ps),+19.0,0,+2.4,3024,0,17029,107999,order.rst
order-lp-2,bcf0c70 (THREADS=4),96,route (flow report),+17.9,0,+4.7,2278,0,17049,107682,order.rst
order-compact-2,bcf0c70 (THREADS=4),96,route with route fix (flow report; no violation to fix),+51.4,0,+5.3,3085,0,16311,99325,order.rst
order-eco-2,7f33b53 (THREADS=4),96,late ECO on order-base-2 (flow report; 5 hold buffers added),+42.6,0,+6.5,,0,,110971,order.rst
order-eco2-1,ebd1d5e (THREADS=4),96,injection-count patch on order-eco-2; stopped at the detailed-route gate (new logic on a late net),-76.4,-1668.2,+9.8,,,,,order.rst
order-eco2-2,7f33b53 (THREADS=4),96,injection-count patch on order-eco-2 (flow report; 226 added and 142 removed),+45.2,0,+7.0,,0,,111055,order.rst
signoff-order-base,7f33b53 (layout of order-base-2; THREADS=4),96,whole sign-off --record (base; 243.3 mW),+42.4,0,+4.1,,0,17010,110966,order.rst
signoff-order-eco,7f33b53 (layout of order-eco-2; THREADS=4),96,whole sign-off --record (late ECO),+42.5,0,+3.5,,0,,110971,order.rst
signoff-order-fast,7f33b53 (layout of order-fast-2; THREADS=4),96,whole sign-off --record (1.25 GHz grade; 260.5 mW),+10.6,0,+2.6,,0,,107999,order.rst
signoff-order-eco2,7f33b53 (layout of order-eco2-2; THREADS=4),96,whole sign-off --record (ats-eco2; 0.21% changed),+43.7,0,+4.5,,0,,111055,order.rst
signoff-order-lp,7f33b53 (layout of order-lp-2; THREADS=4),96,whole sign-off --record (ats-lp; 128.9 mW),+20.9,0,+5.6,,0,,107682,order.rst
signoff-order-compact,7f33b53 (layout of order-compact-2; THREADS=4),96,whole sign-off --record (ats-compact; 127.1 mW; 77665 um2),+53.7,0,+5.7,,0,,99325,order.rst
slots-base-1,cc5ac39 (THREADS=4),96,route (flow report),+11.4,0,+7.0,1995,0,17277,110896,slots.rst
slots-fast-1,cc5ac39 (THREADS=4),96,route (flow report; 800 ps),+20.6,0,+6.6,2573,0,17284,111354,slots.rst
slots-lp-1,cc5ac39 (THREADS=4),96,route (flow report),+51.9,0,+4.1,369,0,16894,107906,slots.rst
slots-compact-1,cc5ac39 (THREADS=4),96,route with route fix (flow report; no violation to fix),+57.5,0,+4.7,1038,0,16448,101450,slots.rst
slots-eco-1,cc5ac39 (THREADS=4),96,late ECO on slots-base-1 (flow report; 2 hold buffers added and 2 moved),+11.4,0,+7.0,,0,,110898,slots.rst
slots-eco2-1,cc5ac39 (THREADS=4),96,injection-count patch on slots-eco-1 (flow report; 329 added and 140 removed),+11.4,0,+6.4,,0,,111087,slots.rst
slots-eco2-2,95ea232 (THREADS=4),96,injection-count patch on slots-eco-1 with far registers moved to their leaves (flow report; 320 added and 140 removed),+11.4,0,+6.3,,0,,111078,slots.rst
signoff-slots-base,95ea232 (layout of slots-base-1; bench of e8511f0; THREADS=4),96,whole sign-off --record (base; 243.7 mW),+21.7,0,+7.2,,0,17170,110896,slots.rst
signoff-slots-eco,95ea232 (layout of slots-eco-1; THREADS=4),96,whole sign-off --record (late ECO),+21.7,0,+7.2,,0,,110898,slots.rst
signoff-slots-fast,95ea232 (layout of slots-fast-1; THREADS=4),96,whole sign-off --record (1.25 GHz grade; 260.2 mW),+25.2,0,+6.6,,0,,111354,slots.rst
signoff-slots-eco2-1,e8511f0 (layout of slots-eco2-1; THREADS=4),96,whole sign-off --record (ats-eco2); SIGNOFF FAIL: clock slew at TT 86.4 ps on the leaf of u_inject.any5_q,+21.4,0,+7.0,,0,,111087,slots.rst
signoff-slots-eco2-2,95ea232 (layout of slots-eco2-2; THREADS=4),96,whole sign-off --record (ats-eco2; 0.30% changed),+21.2,0,+7.2,,0,,111078,slots.rst
signoff-slots-lp,95ea232 (layout of slots-lp-1; THREADS=4),96,whole sign-off --record (ats-lp; 127.4 mW),+60.5,0,+3.0,,0,,107906,slots.rst
signoff-slots-compact,95ea232 (layout of slots-compact-1; THREADS=4),96,whole sign-off --record (ats-compact; 127.1 mW; 77665 um2),+58.6,0,+5.9,,0,,101450,slots.rst
so-bench-fault-331e05d,331e05d (copy with the invalidation register's active flag reset to 1),96,sign-off bench: 12 of 12 runs pass with the fault,,,,,,,,reset_register.rst
so-bench-fault,1b5c3c7 (copy with the invalidation register's active flag reset to 1),96,sign-off bench: reset_core fails (page 40 translated after the reset with RWX=000); the other 11 runs pass,,,,,,,,reset_register.rst
so-bench-fault-eco2,1b5c3c7 (patched copies of the faulty RTL),96,sign-off bench of the injection-count revision: reset_core fails as in the base; the other 11 runs pass,,,,,,,,reset_register.rst
so-func-base,1b5c3c7,96,"sign-off lock, design, bench, coverage, mutants: pass (100% lines, 99.3% branches; 30 of 30, 18 of 20 in control)",,,,,,,,reset_register.rst
so-func-ats_fast,1b5c3c7,96,"sign-off lock, design, bench, coverage, mutants at 800 ps: pass (30 of 30, 18 of 20 in control)",,,,,,,,reset_register.rst
so-func-ats_eco2,1b5c3c7 (patched copies),96,"sign-off lock, design, bench, coverage, mutants: pass (30 of 30, 18 of 20 in control)",,,,,,,,reset_register.rst
so-func-ats_lp,1b5c3c7,96,"sign-off lock, design, bench, coverage, mutants: pass (29 of 30, 18 of 20 in control)",,,,,,,,reset_register.rst
so-gatesim-base,1b5c3c7 (layouts built again at THREADS=4),96,sign-off gatesim: 24 of 24 (12 runs on the synthesized and final netlists),,,,,,,,reset_register.rst
so-gatesim-ats_fast,1b5c3c7 (THREADS=4),96,sign-off gatesim: 24 of 24,,,,,,,,reset_register.rst
so-gatesim-ats_lp,1b5c3c7 (THREADS=4),96,sign-off gatesim: 24 of 24,,,,,,,,reset_register.rst
so-gatesim-ats_eco,1b5c3c7 (THREADS=4),96,sign-off gatesim: 24 of 24,,,,,,,,reset_register.rst
so-gatesim-ats_eco2,1b5c3c7 (THREADS=4),96,sign-off gatesim: 24 of 24 (patched bench),,,,,,,,reset_register.rst
so-gatesim-ats_compact,1b5c3c7 (THREADS=4),96,sign-off gatesim: 24 of 24,,,,,,,,reset_register.rst
