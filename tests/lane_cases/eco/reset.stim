2000010000000004
0000081e0002f8f2
100009000060d501
10000d00007a2555
10001100005cb001
000012000003fff6
000013010000000a
0000140200000008
000015030003fff6
1000150000422414
0000160400000030
000017050000fb3c
000018060000eff4
0000190700006eda
1000190000126333
00001a080003ffea
10001d00002940d0
10002100002820c0
10002500002f20c4
1000290000354330
00002d090000014c
10002d00000945c3
00002e0a0000023f
00002f0b00038443
0000300c00002282
0000310d00038990
1000310000714d41
0000320e00000cec
0000330f000000c2
000034100003eb28
000035110000301a
100035000269d371
000036120003e4be
0000371300001370
00003814000080ec
0000391500000d70
00003a160000128e
00003b1700007aef
00003c180000852b
00003d190003fc29
00003e1a079c03d7
00003f1f00037852
0000ea1e0003c80f
1000eb0000343750
1000ef0000393550
1000f3000003c4c3
0000f4000003fff6
0000f5010000000a
2000f60000000002
0000f81e000368fd
1000f9000029b011
1000fd00000bb1d4
10010100000e4310
000102000003fff6
000103010000000a
0001040200000008
000105030003fff6
100105000011dd00
0001060400000030
000107050000fb3c
000108060000eff4
0001090700006eda
1001090000264301
00010a080003ffea
10010d00001bdc40
10011100003d2545
100115000021d444
100119000005d1c0
00011d090000014c
10011d000023b144
00011e0a0000023f
00011f0b00007e8f
0001200c0003ece0
0001210d00007409
10012100002bd501
0001220e0003e4f7
0001230f0003fe7d
0001241000001ee2
000125110003fbf1
1001250000112410
000126120003e52d
000127130003f69b
0001281400007ffe
000129150003f20f
10012900001e6d40
00012a160003f72d
00012b1700007aef
00012c180000852b
00012d190003fc29
10012d0000384541
00012e1a057c03d7
00012f1f0003a6c8
1001310000162414
10013500020167c0
00020a1e0000b684
10020b00001f5c04
10020f000039540d
10021300001aa000
000214000003fff6
000215010000000a
0002160200000008
000217030003fff6
10021700000a3df0
0002180400000030
000219050000fb3c
00021a060000eff4
00021b0700006eda
10021b0000015fcc
00021c080003ffea
10021f000048374d
1002230000191c30
10022700003f3131
10022b0000443135
00022f090000014c
10022f000043ad35
0002300a0000023f
0002310b00038f5b
2002320000000005
0002371e00013179
100238000038b151
10023c0000162414
10024000003ab445
000241000003fff6
000242010000000a
0002430200000008
000244030003fff6
10024400002bd501
0002450400000030
000246050000fb3c
000247060000eff4
0002480700006eda
10024800000340c0
000249080003ffea
10024c000009b4d4
1002500000274311
100254000027b711
100258000037b141
00025c090000014c
10025c00001a6740
00025d0a0000023f
00025e0b00000a02
00025f0c00007f9b
0002600d0003f82e
10026000000eb710
0002610e000076e3
0002620f000002fa
000263100000224e
00026411000006be
100264000225df01
000265120003d6f4
0002661300001117
0002671400007fff
0002681500000fc7
00026916000014e5
00026a1700007aef
00026b180000852b
00026c190003fc29
00026d1a005403d7
00026e1f00004b2f
0003191e000381e1
10031a0000a75055
10031e00004430c4
10032200009a3f71
000323000003fff6
000324010000000a
0003250200000008
000326030003fff6
100326000036c4cc
0003270400000030
000328050000fb3c
000329060000eff4
00032a0700006eda
10032a00004a333c
00032b080003ffea
10032e000001a3cf
100332000037c4dc
10033600006fa450
10033a0000083fc3
00033e090000014c
10033e0000253403
00033f0a0000023f
0003400b000054bb
0003410c0003a010
0003420d00004f4d
100342000098304d
0003430e0003a716
0003440f000002d9
00034510000011a5
000346110003e475
100346000099c45d
00034712000009e7
0003481300000094
0003491400007fff
00034a150003ff56
10034a000080540d
00034b1600000474
00034c1700007aef
00034d180000852b
00034e190003fc29
10034e00004550d4
00034f1a01e003d7
0003501f00018860
10035200023437dc
2003690000000001
00036a1e0001674b
10036b00000327df
10036f00003f4df0
100373000063b34c
000374000003fff6
000375010000000a
0003760200000008
000377030003fff6
10037700004bb70c
0003780400000030
000379050000fb3c
00037a060000eff4
00037b0700006eda
10037b0000734550
00037c080003ffea
10037f00005fbd04
100383000048d1d4
100387000020bf03
10038b0000522300
00038f090000014c
10038f000050bf30
0003900a0000023f
0003910b00039d79
0003920c0003ad85
0003930d0003a56c
10039300005d4404
0003940e0003b29a
0003950f0003ff0e
000396100003e86a
000397110003fd3f
10039700003b47d0
0003981200001a57
0003991300000136
00039a14000080fd
00039b150003fd31
10039b00001ed01f
00039c160000024f
00039d1700007aef
00039e180000852b
00039f190003fc29
10039f000260b504
0003a01a068803d7
0003a11f00034ada
0004641e000055ba
100465000034af3d
1004690000521041
10046d0000573551
00046e000003fff6
00046f010000000a
0004700200000008
000471030003fff6
100471000014a71c
0004720400000030
000473050000fb3c
000474060000eff4
0004750700006eda
10047500001155d0
000476080003ffea
100479000010e1d0
10047d000005c4cc
100481000039a00d
10048500002e5070
000489090000014c
10048900000fc1c0
00048a0a0000023f
00048b0b0003ddef
00048c0c00007a8c
00048d0d0003ce9e
10048d000032c140
00048e0e00006c6d
00048f0f00000217
00049010000019b6
000491110000136d
100491000230c450
000492120003d2dd
000493130000126c
0004941400007e65
000495150000105d
000496160000157b
0004971700007aef
000498180000852b
000499190003fc29
00049a1a0e9003d7
00049b1f00018196
2005420000000003
0005451e0003dfbd
10054600004d5741
10054a00001cccc0
10054e000045e501
00054f000003fff6
000550010000000a
0005510200000008
000552030003fff6
10055200002ea004
0005530400000030
000554050000fb3c
000555060000eff4
0005560700006eda
100556000030ad04
000557080003ffea
10055a000031a504
10055e00001b57c0
10056200004ac505
100566000044ed01
00056a090000014c
10056a0000155c07
00056b0a0000023f
00056c0b000045fe
00056d0c00006c4a
00056e0d00002cc3
10056e0000425c01
00056f0e00006e6a
0005700f0003fd91
0005711000003577
000572110003ea15
100572000033c340
000573120003e075
0005741300001682
00057514000081e3
000576150000173b
10057600004b3f71
0005771600001c59
0005781700007aef
000579180000852b
00057a190003fc29
10057a00004dac71
00057b1a030c03d7
00057c1f000044af
10057e00020f3c33
00064b1e00032442
10064c000038b351
100650000039bc41
100654000020dc40
000655000003fff6
000656010000000a
0006570200000008
000658030003fff6
100658000003d4cc
0006590400000030
00065a050000fb3c
00065b060000eff4
00065c0700006eda
10065c000027231d
00065d080003ffea
10066000002f2411
10066400001c404c
10066800001db45c
10066c000014b000
000670090000014c
100670000034bc4d
0006710a0000023f
0006720b00007715
0006730c00002f6b
0006740d00007558
10067400000cbf0c
0006750e000014a1
0006760f000001e8
0006771000000dc1
000678110000283c
1006780000154400
000679120003ca04
00067a130003e7b9
00067b140000805a
00067c150003e11f
10067c00002a241d
00067d160003e63d
00067e1700007aef
00067f180000852b
000680190003fc29
10068000021f6740
0006811a015003d7
0006821f00036f12
2007420000000002
0007441e0000118e
100745000018b504
10074900000ab1f4
10074d00002eb005
00074e000003fff6
00074f010000000a
0007500200000008
000751030003fff6
1007510000244d44
0007520400000030
000753050000fb3c
000754060000eff4
0007550700006eda
100755000017bd04
000756080003ffea
1007590000124130
10075d0000232d74
100761000035bc41
10076500001f6d40
000769090000014c
10076900002a4401
00076a0a0000023f
00076b0b0003fe71
00076c0c00038125
00076d0d0000048f
10076d0000214074
00076e0e000388f2
00076f0f0003fd9b
000770100003f465
000771110003ef75
100771000037b171
0007721200001c27
00077313000005f8
0007741400007dbd
0007751500000508
10077500001b6740
0007761600000a26
0007771700007aef
000778180000852b
000779190003fc29
10077900020ddf00
00077a1a045803d7
00077b1f0002bab7
00083e1e000218a2
10083f0000353040
10084300000330c3
1008470000325f40
000848000003fff6
000849010000000a
00084a0200000008
00084b030003fff6
10084b00002c3110
00084c0400000030
00084d050000fb3c
00084e060000eff4
00084f0700006eda
10084f00001d30d0
000850080003ffea
10085300004ec441
10085700000735d3
10085b0000523551
10085f0000493105
000863090000014c
10086300002130c4
0008640a0000023f
0008650b00038211
0008660c00001a34
0008670d0003933c
10086700002acd00
0008680e000030a1
0008690f00000376
00086a100003d4b8
00086b110003f33c
10086b000054a455
00086c120000380c
00086d130003e66c
00086e1400008144
00086f150003e32f
10086f000212e503
000870160003e84d
0008711700007aef
000872180000852b
000873190003fc29
0008741a0d2c03d7
0008751f00037194
20092d0000000004
0009311e000090c6
100932000014b030
10093600002d2c31
10093a00003c2d71
00093b000003fff6
00093c010000000a
00093d0200000008
00093e030003fff6
10093e0000294c0d
00093f0400000030
000940050000fb3c
000941060000eff4
0009420700006eda
10094200003bb441
000943080003ffea
10094600000440cc
10094a00001ed370
10094e000036204d
1009520000349c7d
000956090000014c
100956000017dd00
0009570a0000023f
0009580b0003fb5b
0009590c00038024
00095a0d0003f036
10095a0000154c00
00095b0e000389e8
00095c0f0003fdc1
00095d100000147c
00095e110003dc25
10095e000211bf30
00095f1200000f5f
000960130003f483
0009611400007fe3
000962150003f5e5
000963160003fb03
0009641700007aef
000965180000852b
000966190003fc29
0009671a02b403d7
0009681f0002e954
f000000000000000
