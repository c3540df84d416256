run,id,level,stage,wns_ns,tns_ns,worst_hold_ns,overflow,drc,cell_area_um2,utilization_pct,commit
001,partition-supplies,rtx_partition,place,1.063,0.000,-0.670,,,472609,49.7,6ce3226+wt
002,partition-place,rtx_partition,place,3.405,0.000,-0.672,,,484795,49.9,6ce3226+wt
003,top-scan-enable,rtx_top,place,-96.326,-531.485,-0.628,,,1222285,49.5,6ce3226+wt
004,top-apb-read,rtx_top,place,-1.239,-1.483,-0.596,,,1211965,49.5,6ce3226+wt
005,top-placed,rtx_top,place,-0.397,-1.191,-0.667,,,1158344,49.5,e7ae9e6+wt
006,top-read-select,rtx_top,place,-0.886,-1.465,-0.600,,,1109007,49.5,911bad7+wt
007,top-placed-met,rtx_top,place,0.375,0.000,-0.673,,,1114847,49.5,437f499+wt
008,partition-clock-tree,rtx_partition,cts,1.118,0.000,0.060,,,540987,51.8,1ad076d
009,top-clock-trial,rtx_top,cts,-0.905,-40.841,-1.583,,,1268269,50.0,1ad076d+wt
010,partition-first-signoff,rtx_partition,final,3.760,0.000,-0.027,0,0,543799,51.9,97fa8c6
011,top-routed,rtx_top,route,0.074,0.000,0.058,0,0,1071877,50.2,20d631e
012,partition-rebuilt,rtx_partition,final,2.583,0.000,0.039,0,0,569938,52.8,20d631e
013,partition-eco,rtx_partition,final,4.147,0.000,-0.021,0,0,541998,51.9,c2c0972
014,top-eco,rtx_top,final,-1.507,-8.947,0.075,0,0,1107366,50.3,d704b75
015,partition-signed-off,rtx_partition,final,4.147,0.000,0.048,0,0,542014,51.9,f6c7d13
016,partition-rebuilt,rtx_partition,final,4.147,0.000,0.048,0,0,542014,51.9,0a00e91
016,top-rebuilt-eco,rtx_top,eco,-1.193,-1.831,0.021,0,0,1116076,49.3,805fb44
016,top-rebuilt-resize,rtx_top,resize,-0.080,-0.147,0.022,0,0,,,5fd531b
017,top-final,rtx_top,final,-0.069,-0.105,,0,0,1117634,49.3,e8ac5f8
018,top-polish-trim-final,rtx_top,final,0.007,0.000,0.054,0,0,,,7e9a222
019,top-fill8,rtx_top,final,,,,0,0,,49.4,ab89804
020,top-signoff,rtx_top,final,0.041,0.000,0.051,0,0,1121600,49.4,8326cad
021,flat-timing-gap,rtx_partition,final,4.148,0.000,0.047,,,,,cfde27a
022,top-clock-tree,rtx_top,skew,0.040,0.000,,,,1066067,49.2,86ceb80
023,partition-clock-tree,rtx_partition,final,3.064,0.000,0.032,0,0,541110,51.8,a167357
024,handoff-views,rtx_partition,final,,,,,,,,72aaa78
025,top-eco-hold,rtx_top,hold_fix,0.101,0.000,0.051,0,0,,,4aeb294
026,rebuild,rtx_partition,final,3.064,0.000,0.032,0,0,541112,,904baee
026,rebuild,rtx_top,eco,-1.119,,-0.012,,0,,,904baee
027,top-final,rtx_partition,final,3.064,0.000,0.032,0,0,541112,51.8,44e28b3
027,top-final,rtx_top,final,0.028,0.000,0.041,0,0,1131300,49.4,44e28b3
028,handoff-views,rtx_top,final,,,,,,,,afcde5e
029,top-antenna,rtx_top,final,0.031,0.000,0.045,0,0,1131400,49.4,188b51c
030,rebuild-shift-gates,rtx_top,final,0.031,,-0.066,,,,,7648a85+348e073
031,rebuild-corrected-shift,rtx_top,hold_fix,0.002,,0.037,,0,,,56e3047
032,rrc-flood-rebuild,rtx_top,hold_fix,-0.037,,0.046,0,,,,7b67d42
032,rrc-flood-rebuild,rtx_partition,final,3.932,,0.037,,0,540160,,7b67d42
033,antenna-by-pin,rtx_partition,final,3.898,,0.038,,0,541220,51.8,fc29c63
033,antenna-by-pin,rtx_top,final,0.048,,0.027,,0,1132300,49.4,fc29c63
034,capacitance-in-final,rtx_partition,final,3.898,,0.038,,0,541220,51.8,aabf393
034,capacitance-in-final,rtx_top,final,0.048,,0.027,,0,1132300,49.4,aabf393
