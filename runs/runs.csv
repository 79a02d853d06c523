run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
syn-1,6145a21+,synthesis,-1771,,,,,12341.5,55360
syn-2,6145a21+,synthesis,11,0,,,,12009.2,50436
syn-3,a079015+,synthesis,5,0,,,,12316.3,54131
ci-1,a079015+,global placement,100,0,,2,,13827,57749
syn-4,165a33e,synthesis,7,0,,,,12017.4,52234
