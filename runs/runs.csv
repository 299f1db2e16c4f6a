run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,slvt_pct
r01,3d5280c,place,38.4,0.0,12.9,0.099,,37910,6205.1,6.0
r03,3d5280c,place,45.1,0.0,16.2,0.098,,38126,6271.9,0.6
r04,3d5280c*,cts,39.0,0.0,13.8,0.099,,38691,6385.5,0.4
r05,3d5280c*,route,22.7,,2.4,0.099,1452,38691,6385.5,0.4
r06,e0838db,place,58.1,0.0,25.5,0.099,,40846,6651.1,0.6
