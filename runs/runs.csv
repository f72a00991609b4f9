run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
p01,rgn_path,place,0.157,0.000,-0.711,,,389717,channels.rst
p02,rgn_path,groute,0.323,0.000,-0.414,3498,,400478,channels.rst
p03,rgn_path,groute,-1.620,-14.405,-0.401,14653,,396495,channels.rst
p04,rgn_path,groute,0.426,0.000,-0.413,479,,397203,channels.rst
t01,rgn_top,groute,0.763,0.000,-0.127,5248,,682125,spine.rst
p05,rgn_path,groute,0.405,0.000,-0.409,409,,396140,spine.rst
t02,rgn_top,groute,0.827,0.000,-0.125,4209,,618066,spine.rst
t03,rgn_top,groute,0.622,0.000,-0.134,6362,,628730,spine.rst
t04,rgn_top,groute,0.615,0.000,-0.115,5741,,620712,spine.rst
t05,rgn_top,groute,0.526,0.000,-0.072,4352,,620129,floorplan_check.rst
p06,rgn_path,groute,0.532,0.000,-0.406,437,,392366,platform.rst
t06,rgn_top,groute,0.675,0.000,-0.130,4002,,616553,platform.rst
t07,rgn_top,groute,0.883,0.000,-0.141,1039,,538875,streams.rst
p07,rgn_path,groute,0.571,0.000,-0.398,418,,390579,streams.rst
t08,rgn_top,groute,0.658,0.000,-0.152,520,,539835,streams.rst
p08,rgn_path,groute,0.593,0.000,-0.408,266,,389388,streams.rst
t09,rgn_top,groute,0.885,0.000,-0.131,148,,537534,streams.rst
p09,rgn_path,groute,0.598,0.000,-0.402,474,,389338,streams.rst
t10,rgn_top,groute,0.874,0.000,-0.163,533,,536103,streams.rst
p10,rgn_path,groute,0.591,0.000,-0.400,471,,391589,streams.rst
t11,rgn_top,groute,0.888,0.000,-0.108,815,,509890,streams.rst
p11,rgn_path,groute,0.513,0.000,-0.408,436,,391333,streams.rst
t12,rgn_top,groute,0.885,0.000,-0.085,847,,508536,streams.rst
p12,rgn_path,groute,0.571,0.000,-0.403,387,,392132,rail_vias.rst
t13,rgn_top,groute,0.377,0.000,-0.156,114,,510726,rail_vias.rst
p13,rgn_path,groute,0.597,0.000,-0.399,130,,391241,channels.rst
t14,rgn_top,groute,0.872,0.000,-0.169,70,,510779,channels.rst
p14,rgn_path,groute,0.580,0.000,-0.402,87,,389207,channels.rst
t15,rgn_top,groute,0.882,0.000,-0.128,72,,509897,channels.rst
p15,rgn_path,groute,0.524,0.000,-0.410,17,,389644,metal4.rst
t16,rgn_top,groute,0.878,0.000,-0.118,13,,511167,metal4.rst
p16,rgn_path,groute,0.489,0.000,-0.403,7,,389808,channels.rst
t17,rgn_top,groute,0.626,0.000,-0.175,37,,510971,channels.rst
p17,rgn_path,groute,0.559,0.000,-0.403,5,,391468,channels.rst
t18,rgn_top,groute,0.885,0.000,-0.101,6,,537790,channels.rst
p18,rgn_path,final,0.512,0.000,0.039,37,0,410691,routed_electrical.rst
t19,rgn_top,final,0.778,0.000,0.043,2276,0,531137,partition_pins.rst
t20,rgn_top,groute,,,,4244,,,partition_pins.rst
t21,rgn_top,groute,,,,228,,,partition_pins.rst
p19,rgn_path,final,0.513,0.000,0.025,,0,410109,partition_pins.rst
t22,rgn_top,final,0.813,0.000,0.064,129,0,534188,partition_pins.rst
t23,rgn_top,final,0.806,0.000,0.067,,0,534705,shift_tree.rst
p20,rgn_path,final,0.516,0.000,0.064,,0,412645,routed_electrical.rst
t24,rgn_top,final,0.663,0.000,0.082,193,0,536074,routed_electrical.rst
p21,rgn_path,final,0.516,0.000,0.064,37,0,412645,signoff_rgn_path.rst
t25,rgn_top,final,0.432,0.000,0.094,1549,0,543008,signoff_rgn_top.rst
t26,rgn_top,groute,0.886,0.000,,449,,506248,top_groute_overflow.rst
t27,rgn_top,groute,0.671,0.000,,79,,,top_groute_overflow.rst
t28,rgn_top,groute,0.885,0.000,,6,,506793,top_groute_overflow.rst
p22,rgn_path,final,0.410,0.000,0.065,5,0,418829,signoff_rgn_path.rst
t29,rgn_top,final,0.745,0.000,0.099,9,0,541089,signoff_rgn_top.rst
p23,rgn_path,final,0.410,0.000,0.065,5,0,418829,signoff_rgn_path.rst
t30,rgn_top,final,0.745,0.000,0.099,9,0,541089,signoff_rgn_top.rst
p24,rgn_path,final,0.333,0.000,0.056,,0,425930,power_recovery.rst
t31,rgn_top,final,0.392,0.000,0.100,,0,549317,power_recovery.rst
p25,rgn_path,final,0.257,0.000,0.061,,0,440431,power_recovery.rst
t32,rgn_top,final,0.813,0.000,0.097,,0,552612,power_recovery.rst
p26,rgn_path,final,0.122,0.000,0.054,,0,432460,power_recovery.rst
t33,rgn_top,final,0.714,0.000,0.089,,0,542731,power_recovery.rst
p27,rgn_path,final,0.167,0.000,0.052,13,0,432901,release_1_3.rst
t34,rgn_top,final,0.182,0.000,0.100,16,0,538459,release_1_3.rst
p28,rgn_path,groute,,,,481,,413556,compact_outline.rst
p29,rgn_path,groute,0.671,0.000,,1,,,compact_outline.rst
p33,rgn_path,groute,0.636,0.000,,0,,,compact_outline.rst
p34,rgn_path,final,0.168,0.000,0.051,0,0,428158,compact_outline.rst
p35,rgn_path,final,0.169,0.000,0.055,0,0,427202,compact_outline.rst
t35,rgn_top,groute,0.886,0.000,,82,,514905,compact_outline.rst
t36,rgn_top,groute,,,,55,,,compact_outline.rst
t37,rgn_top,groute,0.885,0.000,,255,,,compact_outline.rst
t38,rgn_top,groute,0.887,0.000,,36,,,compact_outline.rst
t39,rgn_top,groute,0.880,0.000,,31,,,compact_outline.rst
t40,rgn_top,groute,0.887,0.000,,6,,,compact_outline.rst
t41,rgn_top,groute,0.887,0.000,,0,,,compact_outline.rst
t43,rgn_top,groute,,,,2,,,compact_outline.rst
t45,rgn_top,groute,,,,8,,,compact_outline.rst
t47,rgn_top,final,0.121,0.000,0.100,2,0,539321,compact_outline.rst
p36,rgn_path,final,0.132,0.000,0.059,0,0,439865,release_2_2.rst
p37,rgn_path,final,0.145,0.000,0.057,0,0,451118,release_2_2.rst
p38,rgn_path,route,,,,1,,,release_2_2.rst
t48,rgn_top,final,0.157,0.000,0.100,4,0,540421,release_2_2.rst
t49,rgn_top,route,,,,18,,,release_2_3.rst
t50,rgn_top,route,,,,4,,,release_2_3.rst
p39,rgn_path,final,0.161,0.000,0.065,0,0,440442,release_2_3.rst
t51,rgn_top,final,0.159,0.000,0.101,3,0,539926,release_2_3.rst
p40,rgn_path,final,0.146,0.000,0.076,1,,444795,release_2_3.rst
p41,rgn_path,final,0.042,0.000,0.054,0,,442416,release_2_3.rst
t52,rgn_top,final,0.202,0.000,0.101,3,0,539960,release_2_4.rst
t53,rgn_top,final,0.246,0.000,0.100,5,0,540631,release_2_4.rst
t54,rgn_top,route,,,,8,,,release_2_4.rst
t55,rgn_top,final,0.171,0.000,0.098,7,0,540363,release_2_4.rst
p42,rgn_path,final,0.161,0.000,0.065,0,0,440442,release_2_4.rst
t56,rgn_top,final,0.202,0.000,0.101,3,0,539960,release_2_4.rst
