run,commit,stage,outline_um,lanes,cells,cell_area_um2,utilisation_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,hold_cells,hold_area_um2,record
place-working-outline,d7be439,place,1600x1066,8,34619,528484,59.0,0.001,0.000,,,,,,runs/place-outline.rst
place-52pct-outline,dcdbc96,place,1668x1112,8,34571,527791,51.7,0.222,0.000,,,,,,runs/place-outline.rst
grt-committed-placement,dcdbc96,grt,1668x1112,8,,,,,,,3189,,,,runs/backend.rst
grt-first-trial,uncommitted,grt,1668x1112,8,,,,,,,3440,,,,runs/backend.rst
grt-trial-regions,uncommitted,grt,1668x1112,8,38119,592516,,-3.090,-97.560,-0.650,53,,,,runs/backend.rst
grt-trial-last,uncommitted,grt,1668x1112,8,38100,593265,55.0,-0.403,-3.500,0.091,22,,,,runs/backend.rst
route-1-grt,f0d92ca,grt,1668x1112,8,,,,-0.116,-0.328,-0.037,0,,,,runs/route-signoff.rst
route-1-signoff,f0d92ca,signoff,1668x1112,8,38132,592387,,-1.981,-23.680,-0.116,0,0,,,runs/route-signoff.rst
route-2-signoff,uncommitted,signoff,1668x1112,8,38505,598522,61.3,-2.029,-17.740,0.020,0,0,,,runs/route-signoff.rst
route-3-grt,4900f40,grt,1668x1112,8,,,,0.098,0.000,-0.010,0,,,,runs/route-signoff.rst
route-3-signoff,4900f40,signoff,1668x1112,8,38619,600307,61.4,-1.347,-8.581,0.042,0,0,,,runs/route-signoff.rst
route-4-grt,uncommitted,grt,1668x1112,8,,,,0.094,0.000,-0.055,0,,1359,22216,runs/macro-columns.rst
route-4-signoff,uncommitted,signoff,1668x1112,8,,595860,,0.203,0.000,0.081,0,33310,1558,25465,runs/macro-columns.rst
route-6-signoff,uncommitted,signoff,1668x1112,8,,,,-2.470,-7.087,0.027,0,0,,,runs/macro-columns.rst
route-7-grt,e57548f,grt,1668x1112,8,,,,-0.007,-0.007,0.001,0,,1129,18436,runs/macro-columns.rst
route-7-signoff,e57548f,signoff,1668x1112,8,38176,595720,61.0,0.161,0.000,0.081,0,0,1283,20951,runs/macro-columns.rst
route-8-grt,uncommitted,grt,1668x1112,8,,,,-0.023,-0.023,,0,,1154,18844,runs/closure.rst
route-8-signoff,uncommitted,signoff,1668x1112,8,38143,595279,60.9,0.141,0.000,0.035,0,0,1269,20722,runs/closure.rst
route-9-grt,974d732,grt,1668x1112,8,,,,-0.023,-0.023,,0,,1154,18844,runs/closure.rst
route-9-signoff,974d732,signoff,1668x1112,8,38143,595279,60.9,0.141,0.000,0.035,0,0,1269,20722,runs/closure.rst
route-10-signoff,518a724,signoff,1668x1112,8,38143,595279,60.9,0.141,0.000,0.035,0,0,1269,20722,runs/release.rst
sat-1-eco,uncommitted,eco,1668x1112,8,38610,,,-1.196,,0.032,,0,1290,,runs/eco_saturation_flag.rst
sat-2-signoff,uncommitted,signoff,1668x1112,8,38589,599008,,0.135,0.000,0.032,,9673,1269,20722,runs/eco_saturation_flag.rst
sat-3-signoff,uncommitted,signoff,1668x1112,8,38589,599008,61.3,0.135,0.000,0.032,0,0,1269,20722,runs/eco_saturation_flag.rst
release-1.1-base,2417e90,signoff,1668x1112,8,38206,596112,61.0,0.191,0.000,0.080,0,0,1286,21000,runs/eco_saturation_flag.rst
release-1.1-signoff,4566983,signoff,1668x1112,8,38652,599841,61.4,0.189,0.000,0.078,0,0,1286,21000,runs/eco_saturation_flag.rst
rep-1-signoff,f9986a8,signoff,1668x1112,8,38234,596881,61.1,-0.114,-0.114,0.010,0,0,1289,21034,runs/release_1_0_1.rst
attempt-e-signoff,81ff75b,signoff,1668x1112,8,38287,596811,61.1,0.195,0.000,0.054,0,0,1327,21669,runs/release_1_0_1.rst
rep-3-signoff,81ff75b,signoff,1668x1112,8,38287,596811,61.1,0.195,0.000,0.054,0,0,1327,21669,runs/release_1_0_1.rst
rep-4-signoff,fcdc7b9,signoff,1668x1112,8,38287,596811,61.1,0.195,0.000,0.054,0,0,1327,21669,runs/release_1_0_1.rst
rep-5-signoff,b8e22ac,signoff,1668x1112,8,38107,595063,60.9,0.135,0.000,0.082,0,0,1287,21016,runs/release_1_0_1.rst
final-1-signoff,6d23884,signoff,1668x1112,8,38107,595063,60.9,0.135,0.000,0.082,0,0,1287,21016,runs/release_1_0_1.rst
final-2-signoff,6d23884,signoff,1668x1112,8,38107,595063,60.9,0.135,0.000,0.082,0,0,1287,21016,runs/release_1_0_1.rst
attempt-h1-signoff,334a079,signoff,1668x1112,8,37442,580574,54.5,0.358,0.0,0.094,0,0,1133,,runs/release_1_2.rst
attempt-h3-signoff,f1874b9,signoff,1668x1112,8,33054,545657,52.6,0.229,0.0,0.076,0,0,762,,runs/release_1_2.rst
attempt-h5-signoff,4cd14e5,signoff,1668x1112,8,33033,545356,52.6,0.165,0.0,0.034,0,0,765,,runs/release_1_2.rst
rep-h5a-signoff,5db7b5b,signoff,1668x1112,8,,545360,,0.165,0.0,0.034,0,0,765,,runs/release_1_2.rst
attempt-h11-signoff,275f308,signoff,1668x1112,8,,541060,,0.043,,0.062,,0,542,,runs/release_1_2.rst
attempt-h12-eco,33d4e99,eco,1668x1112,8,,,,0.076,,0.103,,0,,,runs/release_1_2.rst
r1-eco,758a664,eco,1668x1112,8,,,,-0.609,,,,,,,runs/release_1_1_1.rst
wx-grt,uncommitted,grt,1668x1112,8,,,,-0.057,-0.057,0.050,,,,,runs/release_1_1_1.rst
r3-eco,eb854b1,eco,1668x1112,8,,,,-0.219,,0.033,0,0,,,runs/release_1_1_1.rst
e-old-grt,5db7b5b,grt,1668x1112,8,,,,-0.047,-0.047,0.072,0,,,,runs/release_1_1_1.rst
e-noanch-grt,758a664,grt,1668x1112,8,,,,-0.572,-2.794,-0.037,0,,,,runs/release_1_1_1.rst
x1-grt,uncommitted,grt,1668x1112,8,,,,0.185,0.000,0.083,0,,,,runs/release_1_1_1.rst
x2-grt,uncommitted,grt,1668x1112,8,,,,0.259,0.000,0.047,0,,,,runs/release_1_1_1.rst
r5-signoff,7df63ef,signoff,1668x1112,8,32812,542379,52.4,0.339,0.000,-0.017,0,0,858,,runs/release_1_1_1.rst
r6-signoff,5ea14e3,signoff,1668x1112,8,32964,544850,52.6,0.222,0.000,0.060,0,0,1009,,runs/release_1_1_1.rst
r7-signoff,5ea14e3,signoff,1668x1112,8,32964,544850,52.6,0.222,0.000,0.060,0,0,1009,,runs/release_1_1_1.rst
