run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
syn-1,6145a21+,synthesis,-1771,,,,,12341.5,55360
syn-2,6145a21+,synthesis,11,0,,,,12009.2,50436
syn-3,a079015+,synthesis,5,0,,,,12316.3,54131
ci-1,a079015+,global placement,100,0,,2,,13827,57749
syn-4,165a33e,synthesis,7,0,,,,12017.4,52234
route-1,2144c74+,route SS,62.2,0,28.4,15,6,14216,
route-1,2144c74+,route FF,291.0,0,5.6,15,6,14216,
route-2,2144c74+,route SS,67.5,0,17.5,15,0,14219,
route-2,2144c74+,route FF,321.0,0,5.5,15,0,14219,
route-3,165a33e+,finish SS,124.3,0,24.7,9,224,13856,
route-3,165a33e+,finish FF,321.4,0,5.7,9,224,13856,
route-4,165a33e+,place SS,24.7,0,-7.9,0,,13472,58706
route-4,165a33e+,place FF,327.2,0,-9.5,0,,13472,58706
route-4,165a33e+,cts SS,42.3,0,22.0,,,13776,61050
route-4,165a33e+,cts FF,311.0,0,10.0,,,13776,61050
route-4,165a33e+,global route SS,106.3,0,28.8,10,,13945,62276
route-4,165a33e+,global route FF,295.1,0,10.1,10,,13945,62276
route-4,165a33e+,route SS,120.1,0,28.6,10,0,13945,62276
route-4,165a33e+,route FF,308.4,0,10.0,10,0,13945,62276
route-4,165a33e+,finish SS,120.1,0,28.6,10,0,13945,62276
route-4,165a33e+,finish FF,310.0,0,10.0,10,0,13945,62276
route-5,165a33e+,route SS,121.4,0,26.2,7,4,13945,
route-5,165a33e+,route FF,308.3,0,9.7,7,4,13945,
route-6,165a33e+,finish SS,120.1,0,28.6,10,0,13945,62276
route-6,165a33e+,finish FF,310.0,0,10.0,10,0,13945,62276
pdnfix-1,fe05abb+,finish SS,40.8,0,23.8,4,0,13896,62388
pdnfix-1,fe05abb+,finish FF,286.7,0,9.8,4,0,13896,62388
full1,fe05abb,whole sign-off,127.9,0,9.6,10,344,9557.3,59050
full2,664f8bf,whole sign-off,60.1,0,9.7,4,1,9508.3,59162
close-t0,b94784d,finish SS,40.8,0.0,23.8,4,0,13896,
close-t0,b94784d,finish FF,286.7,0.0,9.8,4,0,13896,
close-t0r,b94784d,finish SS,40.8,0.0,23.8,4,0,13896,
close-t0r,b94784d,finish FF,286.7,0.0,9.8,4,0,13896,
close-t1,b94784d+,finish SS,47.0,0.0,32.4,6,0,13972,
close-t1,b94784d+,finish FF,307.5,0.0,9.8,6,0,13972,
close-t2p1,b94784d+,finish SS,89.7,0.0,15.9,1,0,13919,
close-t2p1,b94784d+,finish FF,325.8,0.0,9.2,1,0,13919,
close-t3m40,b94784d+,finish SS,78.5,0.0,25.3,4,0,13921,
close-t3m40,b94784d+,finish FF,310.4,0.0,9.8,4,0,13921,
close-t5,b94784d+,finish SS,47.4,0.0,27.4,1,0,13906,
close-t5,b94784d+,finish FF,301.6,0.0,10.2,1,0,13906,
close-t7,f9c2f97,finish SS,42.1,0.0,30.9,0,0,13903,
close-t7,f9c2f97,finish FF,302.2,0.0,10.2,0,0,13903,
close1,f9c2f97,whole sign-off,48.2,0,9.6,0,0,9515.9,
release-a,6fa9555,whole sign-off,48.2,0,9.6,0,0,9515.9,
release-b,6fa9555,whole sign-off,48.0,0,10.1,0,0,9527.7,
fast-t0,71b7d85+,sign-off slack,66.5,0,9.3,,,,
fast-w1,e2ea449+,whole sign-off (open),62.8,0,8.7,0,0,9613.4,52658
rel11-a,21e0113,whole sign-off,110.7,0,9.4,0,0,9564.0,52160
rel11-b,21e0113,whole sign-off,102.0,0,9.4,0,0,9575.8,52615
rel11-f,21e0113,whole sign-off (open),62.8,0,8.7,0,0,9613.4,52658
fast-p2,77cbd3e,sign-off gatesim power ir (work tree),,,,,,,
rel12-a,77cbd3e,whole sign-off,99.5,0,9.3,0,0,9572.2,52160
rel12-b,77cbd3e,whole sign-off,99.6,0,9.3,0,0,9584.0,52615
rel12-f,77cbd3e,whole sign-off,64.8,0,10.2,0,0,9629.3,52658
metal-1,work tree,B1 metal stage on a trial base (compare in the allocation's cycle),-638.3,,,,,,
metal-4,a111610,B1 metal stage on the release base (own extraction),32.0,0,7.0,0,0,,
rel13-a,a111610,whole sign-off,65.1,0,6.9,0,0,9660.4,52160
rel13-b,a111610,whole sign-off,55.4,0,6.9,0,0,9672.2,52615
rel13-b1,a111610,whole sign-off,47.9,0,6.9,0,0,9672.2,52035
rel13-f,a111610,whole sign-off,40.1,0,8.8,0,0,9723.8,52658
dense-d1,9f55ce8,dense trial D1 (target 0.70 and channels at 60 %),64.3,0,8.8,0,0,,
dense-d2,9f55ce8+,dense trial D2 (D1 with caps on the three hot spots),40.8,0,9.4,0,0,,
dense-d3,9f55ce8+,dense trial D3 (free-map search region x 108-150 um and placement only),-102.3,,,,,,
dense-d4,9f55ce8+,dense trial D4 (free-map search region x 115-165 um and placement only),-352.7,,,,,,
dense-d5,9f55ce8+,dense trial D5 (50 % cap east of x 148 um and placement only),-36.1,,,,,,
dense-d1,9f55ce8,whole sign-off without --record,70.6,0,8.9,0,0,9560,52112
trials-a,da76a28,spare trials of the base (late and early at six densities) with the trimmed keep-out,,,,,,,
rel14-a,8d29f1c,whole sign-off (make signoff on a clean clone),63.8,0,9.8,0,0,9642.7,52160
rel14-b,8d29f1c,whole sign-off (make signoff on a clean clone),63.8,0,9.8,0,0,9654.5,52615
rel14-b1,8d29f1c,whole sign-off (make signoff on a clean clone),60.8,0,9.8,0,0,9654.5,52035
rel14-f,8d29f1c,whole sign-off (make signoff on a clean clone),47.7,0,9.5,0,0,9720.4,52658
rel14-d,8d29f1c,whole sign-off (make signoff on a clean clone),64.3,0,8.9,0,0,9625.8,52035
rel14-d-release,30d40f3,release run (signoff run --release beside the lock),64.3,0,8.9,0,0,9625.8,52035
rel14-a-release,30d40f3,release run (signoff run --release beside the lock),63.8,0,9.8,0,0,9642.7,52160
rel14-b-release,30d40f3,release run (signoff run --release beside the lock),63.8,0,9.8,0,0,9654.5,52615
rel14-b1-release,30d40f3,release run (signoff run --release beside the lock),60.8,0,9.8,0,0,9654.5,52035
rel14-f-release,30d40f3,release run (signoff run --release beside the lock),47.7,0,9.5,0,0,9720.4,52658
2k-A1,1d14eb3 (trial settings),global route repaired (2048-entry derivative; parked pair at the corner),72.4,0,,12,,,
2k-B1,1d14eb3 (trial settings),global route repaired (2048-entry derivative; parked pair stacked at the east edge),26.5,0,,22,,,
2k-final,1d14eb3,routed layout (2048-entry derivative; flow's own extraction),62.7,0,6.9,6,0,,66497
2k-so1,1d14eb3,whole sign-off with --record on the work tree (SIGNOFF FAIL: power and ir stop on the limits' fakeram7_128x64 entry),76.8,0,7.0,,0,10319,56814
dry-a,3556a83,whole sign-off of the rebuilt base before scan_en's constraints and flow were mended (SIGNOFF FAIL: crossings slack electrical; setup in shift -3373 ps hold in shift -40.4 ps),-3372.6,,-40.4,1,,9611.4,52093
q-se-f,fe02f8e,slack and electrical on the rebuilt grade (FAIL: bat_valid met logic with no port buffer),48.1,0,10.1,14,,,
rel15-a,9ab7cbc,whole sign-off with --record (make signoff in the work tree),97.0,0,9.2,1,0,9617.8,52030
rel15-b,9ab7cbc,whole sign-off with --record (make signoff in the work tree),97.1,0,9.2,1,0,9629.6,52150
rel15-b1,9ab7cbc,whole sign-off with --record (make signoff in the work tree),70.4,0,9.2,1,0,9629.6,52364
rel15-f,9ab7cbc,whole sign-off with --record (make signoff in the work tree),48.1,0,10.1,14,0,9633.2,52443
rel15-d,9ab7cbc,whole sign-off with --record (make signoff in the work tree),54.9,0,6.8,1,0,9660.3,52364
rel15-2k,9ab7cbc,whole sign-off with --record (make signoff in the work tree),153.0,0,10.2,9,0,10288.3,56678
rel15-a-release,cb4cd88,release run (signoff run --release beside the lock),97.0,0,9.2,1,0,9617.8,52030
rel15-b-release,cb4cd88,release run (signoff run --release beside the lock),97.1,0,9.2,1,0,9629.6,52150
rel15-b1-release,cb4cd88,release run (signoff run --release beside the lock),70.4,0,9.2,1,0,9629.6,52364
rel15-f-release,cb4cd88,release run (signoff run --release beside the lock),48.1,0,10.1,14,0,9633.2,52443
rel15-d-release,cb4cd88,release run (signoff run --release beside the lock),54.9,0,6.8,1,0,9660.3,52364
rel15-2k-release,cb4cd88,release run (signoff run --release beside the lock),153.0,0,10.2,9,0,10288.3,56678
