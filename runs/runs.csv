run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,slvt_pct
r01,3d5280c,place,38.4,0.0,12.9,0.099,,37910,6205.1,6.0
r03,3d5280c,place,45.1,0.0,16.2,0.098,,38126,6271.9,0.6
r04,3d5280c*,cts,39.0,0.0,13.8,0.099,,38691,6385.5,0.4
r05,3d5280c*,route,22.7,,2.4,0.099,1452,38691,6385.5,0.4
r06,e0838db,place,58.1,0.0,25.5,0.099,,40846,6651.1,0.6
r07,a6b394d,cts,10.4,0.0,15.0,,,44451,6908.1,7.6
r08,a6b394d,route,21.0,0.0,-15.5,,0,,,
r09,627abd1,final,5.8,0.0,15.1,,0,46773,7244.8,0.4
r10,627abd1,final,0.4,0.0,15.3,0.0985,0,46786,7242.9,0.4
r11,627abd1,final,12.0,0.0,16.9,0.0996,0,45646,7091.3,0.5
r12,627abd1,final,12.0,0.0,16.9,0.0996,0,45646,7091.3,0.5
r13,627abd1,final,12.0,0.0,16.9,0.0996,0,45646,7091.3,0.5
r14,627abd1+eco,final,12.1,0.0,16.3,,0,45769,7105.1,0.5
r15,627abd1+eco,final,12.1,0.0,16.3,,0,45769,7105.1,0.5
r16,627abd1+eco,spares,12.1,0.0,16.3,,0,46328,7179.7,0.5
r17,627abd1+eco,spares,12.1,0.0,16.3,,0,46328,7179.7,0.5
r19,627abd1+eco+metal,metal,12.1,0.0,16.3,,0,46328,7179.7,0.5
r20,627abd1+eco+metal,metal,12.1,0.0,16.3,,0,46328,7179.7,0.5
r21,627abd1+eco+metal,final,-1.2,,,,,,,9.2
r22,627abd1+eco+metal,final,-31.5,,,,,,,
r23,627abd1+eco+metal,final,1.3,,9.5,,,46590,,9.3
r24,627abd1+eco+metal,final,11.2,0.0,4.2,0.0997,0,46828,7167.0,9.1
r25,627abd1+eco+metal,final,11.2,0.0,4.2,0.0997,0,46828,7167.0,9.1
r27,627abd1+eco+metal+power,final,-0.2,-0.2,14.8,0.0989,0,46242,7163.5,0.3
r28,627abd1+eco+metal+power,final,-0.2,-0.2,14.8,0.0989,0,46245,7163.7,0.3
r29,627abd1+eco+metal+power,final,-0.2,-0.2,14.8,0.0989,0,46245,7163.7,0.3
r30,627abd1+eco+metal+power,final,3.1,0.0,15.7,0.0995,0,46550,7198.2,0.5
r32,627abd1+eco+metal+power,final,3.1,0.0,15.7,0.0995,0,46550,7198.2,0.5
r33,627abd1+eco+metal+power,final,12.5,0.0,6.9,0.0994,0,46710,7155.4,9.8
r34,627abd1+eco+metal+power,final,12.5,0.0,6.9,0.0994,0,46671,7152.6,9.8
r36,627abd1+eco+metal+fixes+power,final,17.1,0.0,14.8,0.0996,0,46618,7240.8,0.5
r37,627abd1+eco+metal+fixes+power,final,1.5,0.0,14.2,0.0997,0,47189,7267.1,0.5
r38,627abd1+eco+metal+fixes+power,final,2.8,0.0,1.4,0.0985,0,47442,7222.0,8.9
r40,627abd1+eco+metal+fixes+power,final,3.0,0.0,14.7,0.0998,0,47330,7300.1,0.5
r41,627abd1+eco+metal+fixes+power,final,11.3,0.0,16.3,0.1000,0,46790,7235.6,0.5
r42,627abd1+eco+metal+fixes+power,final,8.7,0.0,15.8,0.0990,0,47063,7206.6,11.6
r43,627abd1+eco+metal+fixes+power,final,8.7,0.0,15.8,0.0990,0,47063,7206.6,11.6
r45,627abd1+eco+metal+fixes+power,final,2.5,0.0,16.5,0.0999,0,48995,7512.7,0.3
r46,627abd1+eco+metal+fixes+power,final,1.8,0.0,15.6,0.0988,0,,7653.0,0.3
r47,627abd1+eco+metal+fixes+power,final,6.1,0.0,13.6,0.0993,0,50304,7591.2,15.0
r48,627abd1+eco+metal+fixes+power,final,5.4,0.0,15.9,0.0988,0,50506,7651.2,0.3
