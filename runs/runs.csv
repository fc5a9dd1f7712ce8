run,level,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,slvt_pct,record
synthesis_1,rcc_slice,synthesis,,,,,,,47873,6131.7,,17.5,synthesis_1.rst
synthesis_1,rcc_top,synthesis,,,,,,,43987,5981.5,,9.9,synthesis_1.rst
slice_placement_1,rcc_slice,detailed placement,func,-160.1,-492440.3,36.3,,,49877,6970.3,48.5,13.2,slice_placement_1.rst
slice_placement_1,rcc_slice,detailed placement,shift,6216.8,0.0,36.3,,,49877,6970.3,48.5,13.2,slice_placement_1.rst
slice_placement_2,rcc_slice,detailed placement,func,-168.3,-488395.4,36.0,,,49947,6976.1,45.9,13.0,slice_placement_2.rst
slice_placement_2,rcc_slice,detailed placement,shift,6195.0,0.0,36.0,,,49947,6976.1,45.9,13.0,slice_placement_2.rst
synthesis_3,rcc_slice,synthesis,,,,,,,44477,5765.1,,18.6,slice_placement_3.rst
synthesis_3,rcc_top,synthesis,,,,,,,43725,5967.4,,11.0,top_placement_1.rst
slice_placement_3,rcc_slice,detailed placement,func,-231.1,-863011.3,36.1,,,47493,6713.1,46.7,12.8,slice_placement_3.rst
slice_placement_3,rcc_slice,detailed placement,shift,6139.8,0.0,36.1,,,47493,6713.1,46.7,12.8,slice_placement_3.rst
slice_placement_3b,rcc_slice,detailed placement,func,-178.3,-456431.1,36.2,,,47732,6687.3,46.5,14.1,slice_placement_3.rst
slice_placement_3b,rcc_slice,detailed placement,shift,6175.9,0.0,36.2,,,47732,6687.3,46.5,14.1,slice_placement_3.rst
top_placement_1,rcc_top,detailed placement,func,-295.1,-728280.5,33.9,,,48698,7386.9,,6.8,top_placement_1.rst
top_placement_1,rcc_top,detailed placement,shift,1055.4,0.0,33.9,,,48698,7386.9,,6.8,top_placement_1.rst
top_placement_2,rcc_top,detailed placement,func,-271.3,-355392.8,34.2,,,46734,7122.1,,6.8,top_placement_2.rst
top_placement_2,rcc_top,detailed placement,shift,1061.5,0.0,34.2,,,46734,7122.1,,6.8,top_placement_2.rst
synthesis_4,rcc_slice,synthesis,,,,,,,48320,6284.3,,15.2,slice_placement_4.rst
synthesis_4,rcc_top,synthesis,,,,,,,43604,5948.8,,11.0,top_placement_3.rst
ci_4,rcc_slice,global placement,,,,,,,,6940.0,48.3,,slice_placement_4.rst
slice_placement_4,rcc_slice,detailed placement,func,-2.5,-16.1,36.3,,,48371,6968.9,44.9,10.6,slice_placement_4.rst
slice_placement_4,rcc_slice,detailed placement,shift,6108.2,0.0,36.3,,,48371,6968.9,44.9,10.6,slice_placement_4.rst
top_placement_3,rcc_top,detailed placement,func,-469.6,-1294967.0,34.1,,,46352,7059.4,,6.8,top_placement_3.rst
top_placement_3,rcc_top,detailed placement,shift,1061.6,0.0,34.1,,,46352,7059.4,,6.8,top_placement_3.rst
top_placement_3_d70,rcc_top,detailed placement,func,-155.2,-349489.1,33.4,,,45833,6986.0,,7.1,top_placement_3.rst
top_placement_3_d70,rcc_top,detailed placement,shift,1061.7,0.0,33.4,,,45833,6986.0,,7.1,top_placement_3.rst
top_placement_3_d80,rcc_top,detailed placement,func,-193.0,-446214.4,33.7,,,45593,6958.5,,6.8,top_placement_3.rst
top_placement_3_d80,rcc_top,detailed placement,shift,1060.9,0.0,33.7,,,45593,6958.5,,6.8,top_placement_3.rst
top_placement_4,rcc_top,detailed placement,func,-13.1,-44.8,33.7,,,45785,7013.3,,6.1,top_placement_4.rst
top_placement_4,rcc_top,detailed placement,shift,1042.7,0.0,35.0,,,45785,7013.3,,6.1,top_placement_4.rst
synthesis_5,rcc_slice,synthesis,,,,,,,49483,12799.8,,,slice_clock_tree_2.rst
slice_route_1,rcc_slice,clock tree repair,func,-10.0,,11.7,,,56050,,,,slice_clock_tree_2.rst
slice_route_1,rcc_slice,global route,func,-4.9,-38.8,5.0,0,,56526,,,,slice_clock_tree_2.rst
slice_route_1,rcc_slice,detailed route,func,,,,0,730,,,,,slice_route_1.rst
slice_route_1,rcc_slice,sign-off,func,-10.7,-16.5,-3.2,,735,54318,7671.9,,,slice_route_1.rst
slice_route_2,rcc_slice,clock tree repair,func,-1.5,-1.5,14.5,,,55895,,,,slice_route_2.rst
slice_route_2,rcc_slice,global route,func,-47.2,-243.7,8.8,0,,56466,,,,slice_route_2.rst
slice_route_2,rcc_slice,detailed route,func,,,,0,0,,,,,slice_route_2.rst
slice_route_2,rcc_slice,sign-off,func,-28.5,-61.2,-1.2,,0,54182,7664.8,49.4,16.0,slice_route_2.rst
top_route_1,rcc_top,clock tree repair,func,-392.7,-28806.5,9.3,,,,,,,top_route_1.rst
top_route_1,rcc_top,clock tree repair,func,-219.6,-36230.0,10.3,,,,,,,top_route_1.rst
top_route_1,rcc_top,clock tree repair,func,-90.1,-11324.0,12.6,,,60758,,,,top_route_1.rst
top_route_1,rcc_top,global route,func,,,,not converged,,,,,,top_route_1.rst
top_route_2,rcc_top,clock tree repair,func,-210.9,-30001.0,10.1,,,,,,,top_route_1.rst
top_route_2,rcc_top,global route,func,,,,not converged,,,,,,top_route_1.rst
top_route_3,rcc_top,clock tree repair,func,-84.8,-7024.4,12.7,,,61023,,,,top_route_3.rst
top_route_4,rcc_top,clock tree repair,func,-84.8,-7024.4,12.7,,,60689,,,,top_route_3.rst
top_route_6,rcc_top,clock tree repair,func,-80.0,-5958.6,9.0,,,59649,,,,top_route_3.rst
top_route_7,rcc_top,clock tree repair,func,-80.0,-5959.3,9.0,,,59392,,,,top_route_3.rst
slice_route_3,rcc_slice,route (stopped sign-off),func,-16.0,,,0,0,126913,,,,slice_route_3.rst
top_route_8,rcc_top,clock tree repair,func,-81.2,-3816.2,10.4,,,58741,,,,top_route_3.rst
top_route_8,rcc_top,global route (stopped),func,,,,8927 after 3 passes,,,,,,top_route_3.rst
top_route_8b,rcc_top,global route (3-pass diagnostic),func,,,,3835 after 3 passes,,,,,,top_route_3.rst
top_route_8c,rcc_top,global route,func,-1584.4,-380226.8,-1498.7,0,,62883,,,,top_route_3.rst
top_route_9,rcc_top,global route (stopped in hold repair),func,-139.5,,,0,,,,,,top_route_9.rst
top_route_10,rcc_top,global route (stopped: clock net detoured),func,-74.0,-14930.9,,0,,,,,,top_route_9.rst
top_route_11,rcc_top,global route (guides drawn direct),func,-192.6,-15833.2,-17.5,0,,60331,,,,top_route_9.rst
top_route_12,rcc_top,detailed route (11 passes),func,,,,0,486,167377,,,,top_route_12.rst
top_route_12,rcc_top,sign-off,func,-191.5,-17830.0,-25.5,,486,,7911.4,,7.0,top_route_12.rst
top_route_12,rcc_top,flat timing,func,-342.9,-20352.0,-25.5,,,,,,,top_route_12.rst
top_route_13,rcc_top,global route,func,-347.6,-7357.4,-7.6,0,,61269,,,,top_route_13.rst
slice_route_4,rcc_slice,clock tree repair,func,-1.5,-1.5,14.5,,,55906,,,,slice_route_4.rst
slice_route_4,rcc_slice,global route,func,-32.9,-222.5,10.7,0,,56468,,,,slice_route_4.rst
slice_route_4,rcc_slice,detailed route,func,,,,0,0,126927,,,,slice_route_4.rst
slice_route_4,rcc_slice,sign-off,func,-18.5,-26.1,2.1,,0,54182,7664.0,,,slice_route_4.rst
slice_route_5,rcc_slice,clock tree repair,func,-1.5,-1.5,14.5,,,,,,,release_1.rst
slice_route_5,rcc_slice,global route,func,-32.9,-222.5,10.7,0,,,,,,release_1.rst
slice_route_5,rcc_slice,detailed route,func,,,,0,0,,,,,release_1.rst
slice_route_5,rcc_slice,sign-off,func,-18.5,-26.1,2.1,,0,54182,7664.0,,,release_1.rst
top_route_14,rcc_top,clock tree repair,func,-99.9,-7581.0,13.3,,,59154,,,,release_1.rst
top_route_14,rcc_top,global route,func,-146.6,-5671.0,-16.2,0,,61151,,,,release_1.rst
top_route_14,rcc_top,detailed route (11 passes),func,,,,0,281,,,,,release_1.rst
top_route_14,rcc_top,sign-off,func,-180.0,-13710.0,-25.6,,281,,7926.1,,,release_1.rst
