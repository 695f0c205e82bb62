run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,record
2026-12-25-part-synthesis,2026-12-25,3dd1403,fmu_part,synthesis,-43,,,,,2709,19835,2026-12-25-part-synthesis.rst
2026-12-25-part-place,2026-12-25,0ecd834,fmu_part,detailed placement,23.7,0,,,,3041,20354,2026-12-25-part-place.rst
2026-12-25-top-place-1,2026-12-25,8e7ef41,fmu,detailed placement,-248.7,-32418,,0,,,33484,2026-12-25-top-place.rst
2026-12-25-top-place,2026-12-25,0ecd834,fmu,global route,12.0,0,,0,,4191,23051,2026-12-25-top-place.rst
2026-12-25-part-route,2026-12-25,063d174,fmu_part,final (extracted),31.4,0,7.5,4,0,3216,22761,2026-12-25-part-route.rst
2026-12-25-part-signoff,2026-12-25,2be7732,fmu_part,whole sign-off,36.4,0,5.9,0,0,3216,22761,2026-12-25-part-signoff.rst
2026-12-25-top-route,2026-12-25,0206ac1,fmu,whole sign-off,29.5,0,6.6,0,52174,7075,57351,2026-12-25-top-route.rst
2026-12-25-part-signoff-2,2026-12-25,de65f2c,fmu_part,whole sign-off,32.4,0,7.1,0,0,3215,22790,2026-12-25-part-signoff-2.rst
2026-12-25-part-signoff-3,2026-12-25,1ccaa42,fmu_part,whole sign-off,32.4,0,7.1,0,0,3215,22790,2026-12-25-part-signoff-2.rst
2026-12-25-top-signoff,2026-12-25,e9730e0,fmu,whole sign-off,32.0,0,9.3,0,0,7194,59837,2026-12-25-top-signoff.rst
2026-12-25-top-cells-1,2026-12-25,working tree,fmu,final (flow report),4.6,0,5.1,0,,,37197,2026-12-25-top-cells.rst
2026-12-25-top-cells-2,2026-12-25,working tree,fmu,final (flow report),6.8,0,4.9,0,,,30351,2026-12-25-top-cells.rst
2026-12-25-top-cells-3,2026-12-25,working tree,fmu,final (flow report),23.2,0,4.9,0,,,30351,2026-12-25-top-cells.rst
2026-12-25-top-cells-4,2026-12-25,working tree,fmu,power and IR,29.8,0,5.0,0,,,,2026-12-25-top-cells.rst
2026-12-25-top-cells-5,2026-12-25,working tree,fmu,final (flow report),21.9,0,5.1,0,,,,2026-12-25-top-cells.rst
2026-12-25-top-cells-6,2026-12-25,8c05da2,fmu,power and IR,26.1,0,4.9,0,,,30203,2026-12-25-top-cells.rst
2026-12-25-release-top-1,2026-12-25,e09c805,fmu,whole sign-off (stopped: hold failed),,,-2.4,0,,,30207,2026-12-25-release.rst
2026-12-25-release-part,2026-12-25,e09c805,fmu_part,whole sign-off,32.4,0,7.1,0,0,3215,22790,2026-12-25-release.rst
2026-12-25-release-top,2026-12-25,c9369a1,fmu,whole sign-off,30.3,0,0.08,0,0,4745,31730,2026-12-25-release.rst
2026-12-25-release-top-r,2026-12-25,3cca1a5,fmu,release run,30.3,0,0.08,0,0,4745,31730,2026-12-25-release.rst
2026-12-25-release-part-r,2026-12-25,3cca1a5,fmu_part,release run,32.4,0,7.1,0,0,3215,22790,2026-12-25-release.rst
2026-12-25-power-a1-top,2026-12-25,060993b,fmu,slack and electrical (failed: setup),-0.4,,0.25,,,,,2026-12-25-power-recovery.rst
2026-12-25-power-a2-top,2026-12-25,ca53185,fmu,slack and electrical,21.8,0,5.0,,,,,2026-12-25-power-recovery.rst
2026-12-25-power-a2-part,2026-12-25,ca53185,fmu_part,slack and electrical (failed: port buffers),31.1,0,7.4,,,,,2026-12-25-power-recovery.rst
2026-12-25-power-a3-part,2026-12-25,719ee13,fmu_part,whole sign-off (failed: record only),33.3,0,5.3,0,0,3178,22445,2026-12-25-power-recovery.rst
2026-12-25-power-a3-top,2026-12-25,0451484,fmu,sign-off without bench and mutants (failed: levels and goals of the partial run),18.9,0,3.7,0,0,4611,29317,2026-12-25-power-recovery.rst
2026-12-25-release-1.1-part,2026-12-25,3212072,fmu_part,whole sign-off,23.9,0,3.1,0,0,3178,22445,2026-12-25-release-1.1.rst
2026-12-25-release-1.1-top,2026-12-25,3212072,fmu,whole sign-off,23.2,0,9.0,0,0,4549,29689,2026-12-25-release-1.1.rst
2026-12-25-release-1.1-part-r,2026-12-25,0da4350,fmu_part,release run,23.9,0,3.1,0,0,3178,22445,2026-12-25-release-1.1.rst
2026-12-25-release-1.1-top-r,2026-12-25,0da4350,fmu,release run,23.2,0,9.0,0,0,4549,29689,2026-12-25-release-1.1.rst
2026-12-26-drc-seed2-part,2026-12-26,3212072,fmu_part,DRC second draw (--seed 2),,,,,0,,,2026-12-26-review-runs.rst
2026-12-26-drc-seed2-top,2026-12-26,3212072,fmu,DRC second draw (--seed 2),,,,,0,,,2026-12-26-review-runs.rst
2026-12-26-eco-stage-e1,2026-12-26,,fmu_part,metal ECO stage (trial base),-875.9,,,,0,,,2026-12-26-eco-stage.rst
2026-12-26-eco-stage-e5,2026-12-26,7473894,fmu_part,metal ECO stage (trial base),30.9,0,6.6,0,0,,,2026-12-26-eco-stage.rst
2026-12-26-eco-trial-part,2026-12-26,c02c84b,fmu_part,trial metal change (frozen equiv rtl slack electrical),31.0,0,7.9,,,,,2026-12-26-eco-trial.rst
2026-12-26-eco-trial-top,2026-12-26,c02c84b,fmu,trial metal change (frozen equiv rtl slack electrical),31.7,0,8.8,,,,,2026-12-26-eco-trial.rst
2026-12-26-release-1.2-base-part-1,2026-12-26,c02c84b,fmu_part,whole sign-off (failed electrical),,,,0,0,3242,22972,2026-12-26-release-1.2-base.rst
2026-12-26-release-1.2-base-part,2026-12-26,a46e2ee,fmu_part,whole sign-off,29.9,0,7.4,0,0,3242,22972,2026-12-26-release-1.2-base.rst
2026-12-26-release-1.2-base-top,2026-12-26,a46e2ee,fmu,whole sign-off,20.4,0,10.1,0,0,4787,31849,2026-12-26-release-1.2-base.rst
2026-12-26-release-1.2-revision-part,2026-12-26,c49ae62,fmu_part,metal revision whole sign-off,29.6,0,7.4,0,0,3242,22972,2026-12-26-release-1.2-revision.rst
2026-12-26-release-1.2-revision-top,2026-12-26,c49ae62,fmu,metal revision whole sign-off,20.4,0,10.1,0,0,4787,31849,2026-12-26-release-1.2-revision.rst
2026-12-26-top-power-recovery,2026-12-26,9b8424e,fmu,route to final with power recovery on a scratch copy (flat timing and power report),15.1,,7.4,,,,,2026-12-26-release-1.2.rst
2026-12-26-release-1.2-part,2026-12-26,fa0578d,fmu_part,whole sign-off,29.9,0,7.4,0,0,3242,22972,2026-12-26-release-1.2.rst
2026-12-26-release-1.2-top,2026-12-26,fa0578d,fmu,whole sign-off,13.8,0,9.9,0,0,4608,31879,2026-12-26-release-1.2.rst
2026-12-26-release-1.2-part-eco,2026-12-26,fa0578d,fmu_part,metal revision whole sign-off,29.6,0,7.4,0,0,3242,22972,2026-12-26-release-1.2.rst
2026-12-26-release-1.2-top-eco,2026-12-26,fa0578d,fmu,metal revision whole sign-off,13.8,0,9.9,0,0,4608,31879,2026-12-26-release-1.2.rst
2026-12-26-release-1.2-part-r,2026-12-26,03a4b52,fmu_part,release run,29.9,0,7.4,0,0,3242,22972,2026-12-26-release-1.2.rst
2026-12-26-release-1.2-top-r,2026-12-26,03a4b52,fmu,release run,13.8,0,9.9,0,0,4608,31879,2026-12-26-release-1.2.rst
2026-12-26-release-1.2-part-eco-r,2026-12-26,03a4b52,fmu_part,metal revision release run,29.6,0,7.4,0,0,3242,22972,2026-12-26-release-1.2.rst
2026-12-26-release-1.2-top-eco-r,2026-12-26,03a4b52,fmu,metal revision release run,13.8,0,9.9,0,0,4608,31879,2026-12-26-release-1.2.rst
2026-12-26-part-views,2026-12-26,ce05991,fmu_part,timing views and check-part-views on release 1.2's layouts,24.8,0,7.2,,,,,2026-12-26-part-views.rst
2026-12-26-revision-trial-top,2026-12-26,381a99c,fmu,top-only metal revision trial (frozen equiv rtl),6.8,0,9.7,,0,,,2026-12-26-revision-trial.rst
2026-12-26-grade-1200-part,2026-12-26,7133d28,fmu_part,release 1.2's layout judged at 833 ps,-46.1,-10080,7.4,,,,,2026-12-26-grade-1200.rst
2026-12-26-grade-1200-top,2026-12-26,7133d28,fmu,release 1.2's layout judged at 833 ps,-62.2,-5735,9.9,,,,,2026-12-26-grade-1200.rst
2026-12-26-layout-1200-part,2026-12-26,3833bc4,fmu_part,layout at 833 ps with SLVT in synthesis (sign-off timing),28.4,0,7.0,,,,,2026-12-26-layout-1200.rst
2026-12-26-layout-1200-top,2026-12-26,7530e4d,fmu,layout at 833 ps with both ends of the tree balanced (final report),22.7,0,6.5,,,,,2026-12-26-layout-1200.rst
2026-12-27-scan-order,2026-12-27,bbab733,fmu_part,chains stitched again by clock gate after the tree (sign-off timing at 833 ps),29.0,0,9.1,,,,,2026-12-27-scan-order.rst
2026-12-27-write-clocks,2026-12-27,61e2082,fmu_part,register files' write clocks ahead of P3 (sign-off timing at 833 ps),18.9,0,5.7,,,3116,21740,2026-12-27-write-clocks.rst
2026-12-27-vt-swap-part,2026-12-27,32fa1f8,fmu_part,threshold voltage swap on release 1.3's layout (sign-off timing at 833 ps),14.7,0,7.0,,,,,2026-12-27-vt-swap.rst
2026-12-27-vt-swap-top,2026-12-27,32fa1f8,fmu,threshold voltage swap on release 1.3's layout (final report at 833 ps),10.7,0,6.5,,,,,2026-12-27-vt-swap.rst
2026-12-27-grid-1,2026-12-27,6d27a0e,fmu,grid attempt 1: channel rail joins (final report at 833 ps),23.1,0,6.6,,,,,2026-12-27-grid-1200.rst
2026-12-27-grid-2,2026-12-27,,fmu,grid attempt 2: rail joins and middle M7 pairs (final report at 833 ps),30.0,0,6.3,,,,,2026-12-27-grid-1200.rst
2026-12-27-grid-3,2026-12-27,,fmu,grid attempt 3: channel straps moved to the rows' middle (final report at 833 ps),13.3,0,6.4,,,,,2026-12-27-grid-1200.rst
2026-12-27-release-1.5-part,2026-12-27,6cfea1f,fmu_part,whole sign-off of fmu_part_1200 (833 ps),15.2,0,5.2,0,0,3084,21297,2026-12-27-release-1.5.rst
2026-12-27-release-1.5-top,2026-12-27,6cfea1f,fmu,whole sign-off of fmu_1200 (833 ps),8.7,0,7.0,0,0,4682,30630,2026-12-27-release-1.5.rst
2026-12-27-stream-tolerance-top,2026-12-27,c0b42af,fmu,scratch layout of the DEPTH_TOL mend (final report at 833 ps),10.1,0,8.1,,,,,2026-12-27-stream-tolerance.rst
2026-12-27-release-1.6-part,2026-12-27,dd266eb,fmu_part,whole sign-off of fmu_part_1200 (833 ps),15.2,0,5.2,0,0,3084,21297,2026-12-27-release-1.6.rst
2026-12-27-release-1.6-top,2026-12-27,dd266eb,fmu,whole sign-off of fmu_1200 (833 ps),10.2,0,8.1,0,0,4591,29971,2026-12-27-release-1.6.rst
