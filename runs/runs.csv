run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,utilization_pct
part-h3,2026-12-23,b53bb77,ttc_bank,placement,-83.8,-24643.1,-0.4,0,,24528,69321,64
part-h3,2026-12-23,b53bb77,ttc_root,placement,-231.6,-278651.5,4.8,0,,23974,63920,64
part-h4,2026-12-23,dcb1cea,ttc_bank,placement,-0.5,-0.5,0.1,0,,24488,71005,63
part-h4,2026-12-23,dcb1cea,ttc_root,placement,-54.0,-27415.8,3.8,0,,23946,66383,64
part-r1,2026-12-23,2f386b2,ttc_bank,placement,-15.9,-25.7,6.4,1,,24600,70272,63
part-r1,2026-12-23,2f386b2,ttc_root,placement,-93.4,-5871.3,5.7,0,,23637,64737,64
part-r2,2026-12-23,2f386b2,ttc_bank,placement,-119.4,-418.8,11.3,1,,24620,70702,63
part-r2,2026-12-23,2f386b2,ttc_root,placement,-104.2,-14194.7,9.7,0,,23578,63864,63
part-r3,2026-12-23,2f386b2,ttc_bank,placement,-120.8,-1034.9,3.7,0,,24619,70794,63
part-r3,2026-12-23,2f386b2,ttc_root,placement,-5.7,-11.6,8.8,0,,23764,66491,64
part-r4,2026-12-23,2f386b2,ttc_bank,placement,-119.7,-1228.4,9.0,0,,24623,70829,63
part-r4,2026-12-23,2f386b2,ttc_root,placement,-2.4,-5.7,9.0,0,,23752,66171,64
part-r5,2026-12-23,2f386b2,ttc_bank,placement,-143.4,-8000.5,7.6,1,,24886,71309,64
part-r5,2026-12-23,2f386b2,ttc_root,placement,-2.4,-5.7,9.0,0,,23752,66171,64
part-x150,2026-12-23,2f386b2,ttc_bank,placement,-27.0,-569.8,10.9,1,,24611,70630,63
part-x200,2026-12-23,2f386b2,ttc_bank,placement,-34.3,-1005.6,9.8,0,,24627,71027,63
part-r6,2026-12-23,b64b91c,ttc_bank,placement,-29.1,-186.1,9.8,0,,25294,76663,63
part-r6,2026-12-23,b64b91c,ttc_root,placement,-4.4,-9.5,9.1,0,,22966,54395,64
part-r7,2026-12-23,b64b91c,ttc_bank,placement,23.1,0.0,8.8,0,,25347,77033,63
part-r7,2026-12-23,b64b91c,ttc_root,placement,-1.4,-2.0,9.8,0,,22928,54137,64
part-r8,2026-12-23,b64b91c,ttc_bank,placement,27.2,0.0,11.2,1,,25338,76936,63
part-r8,2026-12-23,b64b91c,ttc_root,placement,-4.0,-7.6,10.2,0,,22946,54327,64
ttc-views,2026-12-23,1d9addd,ttc,placement,-270.8,-825.8,3.6,988,,,35457,78
part-r9,2026-12-23,e7d3b66,ttc_bank,placement,10.9,0.0,10.0,,,25258,75871,64
part-r9,2026-12-23,e7d3b66,ttc_root,placement,-9.2,-12.2,10.7,,,23158,55084,63
ttc-p1,2026-12-23,e7d3b66,ttc,placement,-33.4,-36.8,1.7,294,,206877,36586,79
ttc-b1,2026-12-23,8ecc1c3,ttc,cts,3.5,0.0,10.0,,,207142,40362,79
ttc-b1,2026-12-23,8ecc1c3,ttc,global_route,25.5,0.0,8.2,6,,207966,49681,79
ttc-b1,2026-12-23,8ecc1c3,ttc,detailed_route,36.0,0.0,8.4,6,0,207966,49681,79
ttc-b2,2026-12-23,8ecc1c3,ttc,detailed_route,13.6,0.0,10.5,2,0,,,
part-b1,2026-12-23,9557dfb,ttc_bank,cts,-20.3,-48.4,10.2,,,25411,78535,64
part-b1,2026-12-23,9557dfb,ttc_root,cts,-9.7,-17.6,10.0,,,23334,57498,64
part-b2,2026-12-23,9557dfb,ttc_bank,global_route,-265.7,-104245.2,5.4,5,,25862,81889,65
part-b2,2026-12-23,9557dfb,ttc_root,global_route,-241.7,-77810.0,7.4,23,,23880,62279,65
part-b2,2026-12-23,9557dfb,ttc_bank,detailed_route,,,,5,54154,25862,81889,65
part-b3,2026-12-23,9557dfb,ttc_bank,detailed_route,-27.1,-343.1,5.7,0,0,25685,80258,54
part-b3,2026-12-23,9557dfb,ttc_root,detailed_route,-90.5,-32244.3,2.7,0,0,23734,60882,55
part-b4,2026-12-23,9557dfb,ttc_bank,global_route,-217.1,-70302.8,-1.2,0,,25885,83071,60
part-b4,2026-12-23,9557dfb,ttc_bank,detailed_route,,,,0,65,25885,83071,60
part-b5,2026-12-23,2f06202,ttc_bank,global_route,-246.4,,4.6,1,,,,62
part-b5,2026-12-23,2f06202,ttc_bank,detailed_route,-160.0,-64064.2,2.9,0,17,,,62
part-b5,2026-12-23,2f06202,ttc_root,global_route,-423.7,-645347.4,-9.0,0,,,,62
part-b5,2026-12-23,2f06202,ttc_root,detailed_route,-408.1,-471436.1,10.1,0,0,,,62
part-b6,2026-12-23,2f06202,ttc_bank,global_route,-264.6,,,0,,,,62
part-b6,2026-12-23,2f06202,ttc_bank,detailed_route,-129.4,-53986.6,10.0,0,0,,,62
part-b6,2026-12-23,2f06202,ttc_root,global_route,-344.2,,,0,,,,62
part-b6,2026-12-23,2f06202,ttc_root,detailed_route,,,,0,7501,,,62
part-b7,2026-12-23,2f06202,ttc_bank,global_route,-192.0,,,0,,,,56
part-b7,2026-12-23,2f06202,ttc_bank,detailed_route,-103.8,-26269.1,10.0,0,0,,,56
part-b7,2026-12-23,2f06202,ttc_root,global_route,-164.9,,,0,,,,56
part-b7,2026-12-23,2f06202,ttc_root,detailed_route,-93.4,-25705.0,10.0,0,0,,,56
ttc-r1,2026-12-23,ab95a6b,ttc,detailed_route,-165.9,-146835.4,1.6,4,0,,,
flat-f1,2026-12-23,ab95a6b,ttc,flat_func_slow,-410.7,,13.2,,,,,
flat-f1,2026-12-23,ab95a6b,ttc,flat_func_fast,-51.2,,-31.0,,,,,
so-b1,2026-12-23,a927b7d,ttc_bank,signoff,-117.0,,4.3,,0,,,63.3
so-r1,2026-12-23,a927b7d,ttc_root,signoff,-378.7,,-3.7,,0,,,63.9
so-t1,2026-12-23,ab95a6b,ttc,signoff,-165.0,,-0.8,,22953,,,79.0
handoff-h1,2026-12-24,33afa49,ttc_bank,final,-129.4,-51661.3,10.0,,0,,,
handoff-h1,2026-12-24,33afa49,ttc_root,final,-410.7,-467928.5,10.1,,0,,,
handoff-h1,2026-12-24,33afa49,ttc,final,-165.9,-146835.4,1.6,,0,,,
part-rf1,2026-12-24,33afa49,ttc_root,placement,30.0,0.0,4.8,2,,23184,54328,64
part-rf1,2026-12-24,33afa49,ttc_root,cts,3.1,0.0,10.0,,,,,64
part-rf1,2026-12-24,33afa49,ttc_root,global_route,,,,1076,,,,64
part-rf2,2026-12-24,33afa49,ttc_root,placement,11.7,0.0,7.7,0,,23307,56260,64
part-rf2,2026-12-24,33afa49,ttc_root,cts,-46.1,-5782.1,5.9,,,,,64
part-rf2,2026-12-24,33afa49,ttc_root,global_route,,,,473,,,,64
part-rf3,2026-12-24,33afa49,ttc_root,placement,24.3,0.0,9.4,0,,23187,54845,64
part-rf3,2026-12-24,33afa49,ttc_root,cts,-9.1,-9.1,9.7,,,,,64
part-rf3,2026-12-24,33afa49,ttc_root,global_route,,,,2,,,,64
part-rf4,2026-12-24,33afa49,ttc_root,placement,7.9,0.0,9.7,0,,23250,55710,64
part-rf4,2026-12-24,33afa49,ttc_root,cts,-36.5,-162.7,2.7,,,,,64
part-rf4,2026-12-24,33afa49,ttc_root,global_route,-276.4,-309329.2,1.6,0,,,,64
part-rf4,2026-12-24,33afa49,ttc_root,detailed_route,-180.7,-181211.5,10.0,0,0,,,64
part-rf5,2026-12-24,33afa49,ttc_root,placement,,,,,,,,
part-rf6,2026-12-24,33afa49,ttc_root,placement,-62.7,-16792.7,8.8,62367,,23454,59522,64
part-rf6,2026-12-24,33afa49,ttc_root,cts,-120.2,-15186.6,1.1,,,,,64
part-rf6,2026-12-24,33afa49,ttc_root,global_route,,,,54776,,,,64
part-rf7,2026-12-24,33afa49,ttc_root,placement,22.4,0.0,8.6,0,,23276,55964,64
part-rf7,2026-12-24,33afa49,ttc_root,cts,-1.1,-1.1,10.0,,,,,64
part-rf7,2026-12-24,33afa49,ttc_root,global_route,,,,106,,,,64
port-p1,2026-12-24,1c63393,ttc_bank,placement,8.5,0.0,3.1,,,25953,80151,63
port-p1,2026-12-24,1c63393,ttc_bank,cts,-72.3,-4183.4,10.1,,,,,
port-p1,2026-12-24,1c63393,ttc_bank,global_route,-267.5,-229965.8,1.9,1,,,,
port-p1,2026-12-24,8a52a80,ttc_root,placement,27.0,0.0,2.3,,,23150,54178,63
port-p1,2026-12-24,8a52a80,ttc_root,cts,-50.0,-2633.2,8.2,1007,,,,
port-p1,2026-12-24,8a52a80,ttc,placement,-424.6,-2259.5,5.5,407,,212065,37425,79
port-p1,2026-12-24,8a52a80,ttc,cts,-61.7,-149.3,10.0,,,,,
port-p1,2026-12-24,8a52a80,ttc,detailed_route,5.7,0.0,10.3,33,0,213140,,80
part-w1,2026-12-24,33afa49,ttc_bank,cts,-1.6,,,,,,71932,62
part-w1,2026-12-24,33afa49,ttc_bank,global_route,,,,4,,,,62
part-w1,2026-12-24,33afa49,ttc_root,cts,-11.6,,,,,,51221,62
part-w1,2026-12-24,33afa49,ttc_root,global_route,,,,606,,,,62
part-ir1,2026-12-24,33afa49,ttc_bank,placement,,,,0,,,,
part-ir1,2026-12-24,33afa49,ttc_root,placement,,,,,,,,
ttc-p2,2026-12-24,ce6e300,ttc,placement,-14.1,-16.2,6.5,270,,211540,36396,79
ttc-p2,2026-12-24,ce6e300,ttc,detailed_route,-101.9,-19002.3,1.1,,0,,,
ttc-p3,2026-12-24,20b7b1b,ttc,placement,-174.9,-691.1,4.9,63,,211705,38232,79
ttc-p3,2026-12-24,20b7b1b,ttc,detailed_route,-21.9,-658.5,-7.2,,0,,,
ttc-p4,2026-12-24,5ddcf00,ttc,placement,-351.7,-606.7,4.5,21,,211710,38294,79
ttc-p4,2026-12-24,5ddcf00,ttc,detailed_route,19.8,0.0,9.7,,0,,,
ttc-p5,2026-12-24,32a2853,ttc,placement,-358.0,-629.9,4.8,26,,211707,38262,79
ttc-p5,2026-12-24,32a2853,ttc,detailed_route,-11.6,-45.5,7.7,,0,,,
ttc-p6,2026-12-24,9c65cda,ttc,detailed_route,1.3,0.0,10.7,,0,,,
int-1,2026-12-24,a910c2e,ttc_bank,detailed_route,-159.5,-100745.2,10.3,,0,,91190,
int-1,2026-12-24,a910c2e,ttc_root,detailed_route,-140.7,-96641.0,10.1,,0,,67928,
int-1,2026-12-24,a910c2e,ttc,detailed_route,2.0,0.0,11.3,,0,,55674,
flat-f2,2026-12-24,a910c2e,ttc,flat_func_slow,-154.5,,11.7,,,,,
flat-f2,2026-12-24,a910c2e,ttc,flat_func_fast,28.1,,10.1,,,,,
int-2,2026-12-24,bccf83f,ttc_bank,detailed_route,-262.7,,10.1,,0,,85698,
int-2,2026-12-24,bccf83f,ttc_root,detailed_route,-187.4,,10.2,,0,,66885,
int-2,2026-12-24,bccf83f,ttc,detailed_route,3.6,0.0,10.3,,0,,54678,
int-2,2026-12-24,bccf83f,ttc,flat_func_slow,-257.7,,14.6,,,,,
int-2,2026-12-24,bccf83f,ttc,flat_func_fast,97.8,,10.1,,,,,
part-i1,2026-12-24,f4371b5,ttc_bank,placement,-45.8,,9.1,,,,,
part-i1,2026-12-24,f4371b5,ttc_bank,global_route,,,,966,,,,
ttc-p7a,2026-12-24,bccf83f,ttc,detailed_route,0.5,,11.6,,1095,,,
ttc-p7b,2026-12-24,bccf83f,ttc,detailed_route,-11.8,-1058.8,-9.0,,5,,,
part-s1,2026-12-24,ca66e56,ttc_bank,detailed_route,-289.1,,10.0,,0,,,
so-b2,2026-12-24,6e2ee77,ttc_bank,signoff,-252.4,-120700.0,-6.9,,0,,,
gs-1,2026-12-24,dc91a95,ttc_bank,signoff,,,,,,,,
rel-1,2026-12-24,7947414,ttc_bank,signoff,-252.4,-120700.0,-6.9,,0,,,
rel-1,2026-12-24,7947414,ttc_root,signoff,-174.9,,4.6,,0,,,
rel-1,2026-12-24,7947414,ttc,signoff,17.1,,9.6,,4,,,
part-b8,2026-12-24,ba2240a,ttc_bank,global_route,-267.6,,,,,,,
part-b8,2026-12-24,ba2240a,ttc_bank,detailed_route,,,,,4585,,,
part-b9,2026-12-24,72c1926,ttc_bank,detailed_route,-187.5,,10.6,,0,,,
part-b9,2026-12-24,c74744f,ttc_bank,signoff,-167.0,-138753.0,7.2,,,,,
ttc-g1a,2026-12-24,ae3323e,ttc,detailed_route,4.6,0.0,10.3,,0,,,
ttc-g1b,2026-12-24,336ce0e,ttc,detailed_route,1.8,0.0,10.1,,0,,,
part-r10m,2026-12-24,72c1926,ttc_root,global_route_stopped,-48.4,-3528.8,9.8,0,,23131,54187,63
part-r10,2026-12-24,72c1926,ttc_root,placement,25.5,0.0,1.2,0,,23262,55579,64
part-r10,2026-12-24,72c1926,ttc_root,detailed_route,-172.8,-128867.2,10.0,,0,,,
part-r10,2026-12-24,72c1926,ttc_root,signoff,-162.9,-109300.0,8.0,,,,,
int-3,2026-12-25,993ed06,ttc_bank,detailed_route,-187.5,,10.6,,0,,,
int-3,2026-12-25,993ed06,ttc_root,detailed_route,-172.8,,10.0,,0,,,
int-3,2026-12-25,993ed06,ttc,detailed_route,-16.7,-4580.5,10.5,,0,,,
int-3,2026-12-25,993ed06,ttc,flat_func_slow,-182.5,,14.2,,,,,
int-3,2026-12-25,993ed06,ttc,flat_func_fast,124.4,,-4.1,,,,,
int-3,2026-12-25,993ed06,ttc_root,signoff,-162.9,-109300.0,,,,,,
int-3,2026-12-25,993ed06,ttc,signoff,-15.8,-3577.0,10.1,,,,,
part-b10,2026-12-25,aa34118,ttc_bank,detailed_route,-209.2,-230544.9,2.0,,52,,,
part-b11,2026-12-25,5a95ada,ttc_bank,detailed_route,-141.1,-151352.9,10.2,,0,27210,,66
part-b11,2026-12-25,5a95ada,ttc_bank,signoff,-130.4,-129800.0,7.4,,,,,
part-r11,2026-12-25,bb9afd0,ttc_root,detailed_route,-104.9,-122989.4,10.3,,0,24449,,67
part-r11,2026-12-25,bb9afd0,ttc_root,signoff,-97.6,-100500.0,6.8,,,,,
int-4,2026-12-25,1fe6d2c,ttc,detailed_route,2.2,0.0,10.1,,0,,,
int-4,2026-12-25,1fe6d2c,ttc,signoff,18.0,0.0,9.7,,,,,
int-4,2026-12-25,1fe6d2c,ttc,flat_func_slow,-136.1,,20.0,,,,,
int-4,2026-12-25,1fe6d2c,ttc,flat_func_fast,69.2,,10.1,,,,,
so-b3,2026-12-25,1fe6d2c,ttc_bank,signoff,-130.4,-129800.0,7.4,,,,,
so-r2,2026-12-25,1fe6d2c,ttc_root,signoff,-97.6,-100500.0,6.8,,,,,
part-b12,2026-12-25,65b8179,ttc_bank,detailed_route,-138.5,-189279.2,10.2,,0,26884,,66
part-b12,2026-12-25,65b8179,ttc_bank,signoff,-136.2,-163100.0,7.3,,,,,
part-r12,2026-12-25,48401fd,ttc_root,detailed_route,-105.0,-123221.7,10.4,,0,24449,,67
part-r12,2026-12-25,48401fd,ttc_root,signoff,-97.7,-100600.0,7.9,,,,,
part-r13,2026-12-25,fe39fa9,ttc_root,detailed_route,-127.9,-144003.8,10.1,,0,24643,,67
part-r13,2026-12-25,fe39fa9,ttc_root,signoff,-121.6,-120500.0,4.7,,,,,
int-5,2026-12-25,fe39fa9,ttc,detailed_route,1.2,0.0,10.1,,0,214400,,80
int-5,2026-12-25,fe39fa9,ttc,signoff,5.5,0.0,5.8,,,,,
int-5,2026-12-25,fe39fa9,ttc,flat_func_slow,-136.8,,14.7,,,,,
int-5,2026-12-25,fe39fa9,ttc,flat_func_fast,19.0,,10.1,,,,,
so-t2,2026-12-25,1fe6d2c,ttc,signoff,18.0,0.0,9.7,,,,,
so-b4,2026-12-25,fe39fa9,ttc_bank,signoff,-136.2,-163100.0,7.3,,,,,
so-r3,2026-12-25,fe39fa9,ttc_root,signoff,-121.6,-120500.0,4.7,,,,,
part-r14,2026-12-25,4ed628f,ttc_root,detailed_route,-43.0,-18727.7,10.0,,0,24166,,66
part-r14,2026-12-25,4ed628f,ttc_root,signoff,-39.7,-12500.0,7.9,,,,,
part-b13,2026-12-25,c3aa30a,ttc_bank,cts,0.2,0.0,10.0,,,,,
part-b13,2026-12-25,c3aa30a,ttc_bank,global_route,-294.1,-295605.7,-12.0,,,,,
part-b13,2026-12-25,c3aa30a,ttc_bank,detailed_route,-163.7,-188626.0,1.8,,31,,,
ttc-g2a,2026-12-25,c652340,ttc,detailed_route,7.7,0.0,10.8,,0,213949,,80
ttc-g2b,2026-12-25,6276a98,ttc,detailed_route,7.7,0.0,10.8,,0,213949,,80
int-6,2026-12-25,079ef76,ttc,detailed_route,1.3,0.0,10.4,,0,,,
so-r4,2026-12-25,079ef76,ttc_root,signoff,-39.7,-12500.0,7.9,,,,,
part-b14,2026-12-25,3ac72a1,ttc_bank,global_route,-260.6,,,,,,,
part-b14,2026-12-25,3ac72a1,ttc_bank,detailed_route,-103.1,-127595.3,10.1,,0,27091,,66
ttc-g3,2026-12-25,ad864e4,ttc,detailed_route,1.0,0.0,10.5,,0,,,
int-7,2026-12-25,ab28a68,ttc_bank,signoff,-95.3,-104900.0,7.6,,,,,
int-7,2026-12-25,ab28a68,ttc,detailed_route,2.3,0.0,10.4,,0,,,
int-7,2026-12-25,ab28a68,ttc,flat_func_slow,-98.1,,10.1,,,,,
int-7,2026-12-25,ab28a68,ttc,flat_func_fast,68.6,,10.0,,,,,
int-7,2026-12-25,ab28a68,ttc,signoff,13.7,0.0,6.6,,303,,,
part-b15,2026-12-26,ccdffa4,ttc_bank,global_route,-226.4,,,43223,,,,
part-b16,2026-12-26,444846d,ttc_bank,detailed_route,-240.8,,,21044,2105,,,
part-b17,2026-12-26,444846d,ttc_bank,detailed_route,-91.8,-94478.7,10.0,10656,0,27420,95303,67
wb-1a,2026-12-26,d76491c,ttc_bank,detailed_route,-280.1,,,52276,51821,,,
wb-1a,2026-12-26,d76491c,ttc_root,detailed_route,-104.4,-94523.0,10.2,,0,,,
wb-1b,2026-12-26,d76491c,ttc_bank,detailed_route,-473.2,,,109130,134557,,,
wb-1b,2026-12-26,d76491c,ttc_root,detailed_route,-41.8,-16146.1,10.1,,0,,,
int-8,2026-12-26,8f8d1bc,ttc,detailed_route,-37.0,-6038.6,10.2,,0,,,
int-8,2026-12-26,8f8d1bc,ttc,flat_func_slow,-91.8,,10.1,,,,,
int-8,2026-12-26,8f8d1bc,ttc,flat_func_fast,57.7,,10.0,,,,,
int-8,2026-12-26,7b737b0,ttc_bank,signoff,-84.7,,5.2,,0,,95303,67
int-8,2026-12-26,7b737b0,ttc_root,signoff,-39.7,,7.9,,0,,62532,66
int-8,2026-12-26,7b737b0,ttc,signoff,-40.0,,8.8,,260,273020,64258,
wb-2b,2026-12-26,bc4df12,ttc_bank,detailed_route,-149.1,-196900.3,10.3,27973,0,27993,98258,68
wb-2c,2026-12-26,bc4df12,ttc_bank,global_route,-346.2,,,59973,,,,
wb-2r,2026-12-26,bc4df12,ttc_root,detailed_route,-189.0,-73130.4,10.0,10294,0,25130,,69
wb-2r3,2026-12-26,794f061,ttc_root,detailed_route,-91.7,-57658.9,10.1,5654,0,25099,,68
wb-2r4,2026-12-26,794f061,ttc_root,detailed_route,-86.1,-72255.7,10.1,9855,0,25322,74675,69
wb-2r5,2026-12-26,0b68fe8,ttc_root,detailed_route,-108.9,,,11126,0,,,
int-9,2026-12-26,123e59b,ttc,detailed_route,3.9,0.0,11.6,,0,215476,61503,80
int-9,2026-12-26,123e59b,ttc,flat_func_slow,-149.1,,12.9,,,,,
int-9,2026-12-26,123e59b,ttc,flat_func_fast,-35.1,,10.1,,,,,
int-9,2026-12-26,f632d68,ttc_root,signoff,-72.2,,6.1,,0,37640,74662,69
int-9,2026-12-26,f632d68,ttc_bank,signoff,-149.1,,9.3,,0,42096,98245,68
int-9,2026-12-26,f632d68,ttc,signoff,8.6,,4.4,,382,273020,61498,80
part-b19,2026-12-26,703c197,ttc_bank,detailed_route,-144.2,-239890.6,10.1,24439,0,27738,95354,67
part-r16,2026-12-26,703c197,ttc_root,detailed_route,-86.9,-75938.4,10.1,9855,0,25372,75158,69
int-10,2026-12-26,703c197,ttc,detailed_route,-7.8,-113.1,10.1,,0,,,
int-10,2026-12-27,250ec7f,ttc,detailed_route,-2.3,-2.3,10.3,,0,215757,65255,80
int-10,2026-12-27,250ec7f,ttc,flat_func_slow,-144.2,,11.0,,,,,
int-10,2026-12-27,250ec7f,ttc,flat_func_fast,4.9,,10.1,,,,,
int-10,2026-12-27,250ec7f,ttc_bank,signoff,-137.7,,2.4,,0,42096,95354,67
int-10,2026-12-27,250ec7f,ttc_root,signoff,-76.8,,6.5,,0,37640,75158,69
int-10,2026-12-27,250ec7f,ttc,signoff,-10.3,,8.1,,382,273020,65250,80
int-11,2026-12-27,4a151a8,ttc_bank,global_route,-444.2,,3.1,107371,,27920,75443,68
int-11,2026-12-27,4a151a8,ttc_bank,detailed_route_stopped,,,,,109498,,75443,
int-11,2026-12-27,94c8900,ttc_bank,global_route,-399.5,,-8.8,45877,,,74645,68
int-11,2026-12-27,94c8900,ttc_bank,detailed_route,-398.8,-245750.6,6.1,,0,28037,74645,68
int-11,2026-12-27,2e05bf3,ttc_root,detailed_route,-97.4,-111043.2,8.2,,0,25258,51079,69
int-11,2026-12-27,2e05bf3,ttc,global_route_failed,,,,19233,,,,
