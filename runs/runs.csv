run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
part-01,npa_part,synth,,,,,,4882.1,19822,part-01-synthesis.rst
part-02,npa_part,place,24.2,0.0,-6.6,0,,5369.3,21788,part-02-placement.rst
part-03,npa_part,place,24.5,0.0,-6.6,0,,5369.2,21834,part-02-placement.rst
part-04,npa_part,place,21.2,0.0,-6.6,0,,5364.2,21843,part-02-placement.rst
part-05,npa_part,place,17.4,0.0,-8.0,0,,5374.0,21983,part-02-placement.rst
part-06,npa_part,place,26.3,0.0,-6.7,0,,5400.5,22089,part-02-placement.rst
part-07,npa_part,place,20.2,0.0,-6.7,0,,5360.7,21724,part-03-channels.rst
part-08,npa_part,place,21.2,0.0,-7.2,0,,5381.2,21869,part-03-channels.rst
part-09,npa_part,place,24.8,0.0,-6.6,0,,5387.2,21931,part-03-channels.rst
part-10,npa_part,place,21.2,0.0,-7.2,0,,5381.2,21869,part-03-channels.rst
top-01,npa_top,synth,,,,,,8463.8,32722,top-01-synthesis.rst
top-02,npa_top,place,43.9,0.0,-62.0,,,46333.3,43658,top-01-synthesis.rst
part-11,npa_part,place,24.7,0.0,7.3,0,,5392.9,22162,part-03-channels.rst
top-03,npa_top,place,46.5,0.0,-61.7,,,46304.0,43481,top-01-synthesis.rst
top-04,npa_top,place,46.7,0.0,-61.7,,,46461.0,44998,top-02-clock-trees.rst
top-05,npa_top,cts,0.7,0.0,,,,,,top-02-clock-trees.rst
top-06,npa_top,cts,16.2,0.0,5.2,,,46311.8,43162,top-02-clock-trees.rst
top-07,npa_top,route,39.6,0.0,7.9,0,0,46954.3,51038,top-03-routing.rst
top-08,npa_top,route,21.8,0.0,-3.1,0,0,47061.8,51703,top-03-routing.rst
top-09,npa_top,final,21.0,0.0,7.0,0,0,47061.6,51693,top-03-routing.rst
part-12,npa_part,route,-58.4,-263.0,10.7,0,4,5644.4,24607,part-04-first-route.rst
part-13,npa_part,final,-69.7,-539.1,7.4,0,0,5775.4,26114,part-04-first-route.rst
part-14,npa_part,final,-7.4,-7.4,9.9,0,0,5779.6,25734,part-05-route-closure.rst
part-15,npa_part,final,-48.6,-1275.3,10.0,0,0,5695.8,25296,part-05-route-closure.rst
part-16,npa_part,final,-55.8,-1786.4,10.0,0,0,5757.7,25666,part-05-route-closure.rst
part-17,npa_part,final,8.6,0.0,9.9,0,0,5919.8,27221,part-05-route-closure.rst
part-18,npa_part,final,14.5,0.0,9.0,0,0,5831.1,26706,part-05-route-closure.rst
part-19,npa_part,final,-109.0,-2674.9,7.5,0,0,5853.0,27005,part-05-route-closure.rst
part-20,npa_part,final,10.0,0.0,12.1,0,0,5787.0,26341,part-05-route-closure.rst
part-21,npa_part,route,,,,0,479,,,part-05-route-closure.rst
part-22,npa_part,route,-97.9,,9.2,0,,,,part-05-route-closure.rst
part-23,npa_part,final,22.0,0.0,11.9,0,0,5744.4,25722,part-05-route-closure.rst
part-24,npa_part,final,22.0,0.0,11.9,0,0,5744.4,25722,signoff-part-01.rst
top-10,npa_top,place,42.9,0.0,-48.2,,,,44322,top-04-routed-views.rst
top-11,npa_top,final,19.4,0.0,9.0,0,0,,51878,top-04-routed-views.rst
part-25,npa_part,route,,,,18,,,,part-06-frozen-outline.rst
part-26,npa_part,final,35.6,0.0,12.8,0,0,5723.5,25588,part-06-frozen-outline.rst
top-12,npa_top,final,17.9,0.0,3.2,0,0,50093.0,51152,part-06-frozen-outline.rst
part-27,npa_part,final,-132.5,-1491.5,12.8,0,0,,,signoff-part-02.rst
part-28,npa_part,final,31.4,0.0,8.8,0,0,5672.5,24651,part-06-frozen-outline.rst
top-13,npa_top,final,21.5,0.0,-5.2,0,0,50062.5,51852,part-06-frozen-outline.rst
top-14,npa_top,final,21.5,0.0,10.3,0,0,50062.5,52099,part-06-frozen-outline.rst
top-16,npa_top,final,16.7,0.0,8.5,0,0,,52077,top-05-clock-spine.rst
top-17,npa_top,final,18.8,0.0,8.9,0,0,50282.6,54846,revb-01.rst
part-b-01,npa_part_b,final,17.3,0.0,8.8,0,0,5672.5,24651,revb-01.rst
top-b-01,npa_top_b,final,5.4,0.0,8.9,0,0,50282.6,54846,revb-01.rst
top-18,npa_top,final,1.1,0.0,8.3,1,0,50140.5,52663,top-06-skew-branch.rst
part-29,npa_part,final,32.4,0.0,7.6,,0,,,part-07-sustained-drop.rst
part-b-02,npa_part_b,final,-12.8,-15.5,7.5,,0,,,part-07-sustained-drop.rst
top-19,npa_top,final,29.1,0.0,9.1,,0,,,part-07-sustained-drop.rst
top-b-02,npa_top_b,final,-35.5,,9.1,,0,,,part-07-sustained-drop.rst
part-30,npa_part,final,35.3,0.0,9.5,0,0,5780,25581,part-07-sustained-drop.rst
part-b-03,npa_part_b,final,35.3,0.0,9.5,0,0,5780,25581,part-07-sustained-drop.rst
top-20,npa_top,final,30.3,0.0,9.8,0,0,50384,52988,part-07-sustained-drop.rst
top-b-03,npa_top_b,final,15.3,0.0,9.8,0,0,50384,52988,part-07-sustained-drop.rst
part-b-04,npa_part_b,final,35.3,0.0,9.5,,0,5780,25581,signoff-all-02.rst
top-b-04,npa_top_b,final,15.3,0.0,9.8,,0,50384,52988,signoff-all-02.rst
g125-part-01,npa_part_g125,final,22.6,0.0,4.3,,0,5776.8,26033,g125-02-layouts.rst
g125-top-01,npa_top_g125,final,21.5,0.0,9.4,,0,50143.8,52243,g125-02-layouts.rst
g125-top-08,npa_top_g125,final,11.6,0.0,10.2,,0,50158.5,53080,g125-03-skew-and-drop.rst
g125-top-08s2,npa_top_g125,final,17.7,0.0,10.0,,0,50081.7,52260,g125-03-skew-and-drop.rst
part-b-05,npa_part_b,final,35.3,0.0,9.4,,0,5733.1,25581,revb-02-l0-unsigned.rst
top-b-05,npa_top_b,final,-503.4,-4299.1,9.8,,0,50157.9,52988,revb-02-l0-unsigned.rst
top-21a,npa_top,final,8.3,0.0,9.5,,0,,,revb-03-merge-spares.rst
top-b-06a,npa_top_b,final,4.9,0.0,9.5,,0,,,revb-03-merge-spares.rst
top-21b,npa_top,final,30.0,0.0,7.9,,0,50280.2,53917,revb-03-merge-spares.rst
top-b-06b,npa_top_b,final,19.0,0.0,7.9,,0,50280.2,53917,revb-03-merge-spares.rst
top-21,npa_top,final,28.6,0.0,8.5,,0,50228.9,53670,revb-03-merge-spares.rst
top-b-06,npa_top_b,final,20.5,0.0,8.5,,0,50228.9,53670,revb-03-merge-spares.rst
top-22,npa_top,final,14.1,0.0,10.2,,0,50126.2,52645,top-08-talking-skew.rst
top-22s2,npa_top,final,33.8,0.0,9.9,,0,50160.7,53316,top-08-talking-skew.rst
top-b-07a,npa_top_b,final,10.7,0.0,10.2,,0,50126.2,52645,top-08-talking-skew.rst
top-b-07,npa_top_b,final,6.9,0.0,10.2,,0,50126.2,52645,top-08-talking-skew.rst
