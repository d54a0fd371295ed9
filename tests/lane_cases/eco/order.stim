2000010000000004
00000b1e0002cbc5
00000c13000009f7
10000c00002c4111
00000e16000009dd
00000f030003fff6
00001115000004bf
0000120700006eda
000015120003f336
0000160e00003b45
0000170a0000023f
000018180000852b
000019190003fc29
00001a0f0003fe0f
00001b110003eae8
00001c010000000a
00001d1400007fff
10001d00001c4040
00001e0d0000675a
00001f10000021e2
000020060000eff4
000023000003fff6
0000241a000803d7
00002504000000b0
1000260000172104
000028090000014c
0000290200000008
00002a050000fb3c
10002a0000352041
00002b0b000073f9
00002c0c0000362a
00002d1700007aef
00002e080003ffea
00002f1f00027df9
10002f00000167c0
10004000000340c0
1000490000264301
10004e00002f2415
10005f000014b004
10006300000a4dc4
100068000015b014
10006c00001cd440
10007d000220dc44
0000e91e00014323
1000ea0000313110
0000eb050000fb3c
0000ee180000852b
1000ee000050c341
0000ef0700006eda
1000f200004c374d
0000f3000003fff6
0000f60200000008
1000f60000543051
0000f70e000393db
0000f81200001ce3
0000f904000000b0
0000fa090000014c
1000fa00003fc70d
0000fb1700007aef
0000fc010000000a
0000fd160003ff48
0000fe0c00038924
1000fe000055c141
100102000008c4c3
100106000010c01f
0001091a0cec03d7
00010a100003fb2a
10010a00004e304d
00010d190003fc29
00010e0d0003ce01
10010e000033a35c
000110080003ffea
000111030003fff6
0001121400008212
1001120000125303
000114060000eff4
0001150a0000023f
000116130003fc00
100116000217e503
0001190f00000149
00011e110003e7f3
00011f0b0003cdc9
000120150003fa2a
0001231f0001b8d2
0001cf1e0001405e
1001d000003c4070
0001d21300000ce5
0001d51400008146
1001d900001d4c0c
0001dc0b00007eb1
1001e2000070b171
0001e310000019ce
1001e80000252400
0001ed030003fff6
1001ee00003f4d70
0001ef090000014c
0001f21500000a8a
0001f60e0003f821
1001f70000592101
0001f81a0ffc03d7
1001fd0000692f71
0001fe0c0003e9ba
0002050200000008
10020600001cd03c
000207190003fc29
000208080003ffea
0002090f0003fe8f
00020d1200000c2e
10020f00003eb450
0002140d000076e2
10021500002ebd04
10021a00006e9441
000221000003fff6
0002230700006eda
000228050000fb3c
10022b000063934d
00022c1600000fa8
0002300a0000023f
10023100004c431d
000237180000852b
100237000014d4d4
10023c0000274130
0002431700007aef
00024a04000000b0
10024d0000414540
000254060000eff4
000255110003da04
10025600002d4414
000257010000000a
0002641f000141e9
1002670000304114
100270000036d44c
1002740000456054
10027d00001ab70c
10028200020d40d0
0003861e0000c39a
1003870000394541
00038a190003fc29
10038b00001ed170
00038e04000000b0
10038f0000224044
0003900c00039945
100393000001d3c0
0003960200000008
000397090000014c
1003970000294c01
10039b00001b6740
00039f1400007d6e
10039f00000940c4
0003a2050000fb3c
1003a300001c4070
0003a4160003e664
0003a71a036c03d7
1003a7000035bc41
0003a80b0003b5d4
0003aa0f000001ba
1003ab000031b505
0003ac0d0003a7e9
0003ad010000000a
1003af00001fd140
0003b0030003fff6
0003b2150003e146
1003b300001ad340
0003b50e0003afc8
0003b6180000852b
1003b7000038b141
1003bb000036b441
1003bf00002e4c05
0003c1110003c9d6
0003c31700007aef
1003c3000030bd05
1003c7000015b004
0003c9000003fff6
1003cb0000182104
0003cd100000138e
0003ce060000eff4
1003cf00002f9d35
0003d10a0000023f
1003d300003a2075
1003d7000024b144
0003db120000229c
1003db00000f2c30
0003dd0700006eda
1003df000027d701
0003e1130003e7c9
0003e3080003ffea
1003e300000d4330
0003e41f00005a27
1003e7000021dc44
1003eb0000154c04
1003ef00023abc45
0005461e0000a2f2
000547180000852b
100547000020bd07
00054816000014d8
0005490d0003b12b
00054a0200000008
00054b1700007aef
00054c000003fff6
00054d080003ffea
00054e0700006eda
00054f050000fb3c
0005500c0003ae9d
000551190003fc29
0005521100001d9e
0005531500000fba
0005540a0000023f
0005551a02f003d7
0005560f0003ff25
00055704000000b0
10055800005c4c01
000559120000103a
00055a060000eff4
00055b1400007fc7
00055d0e0003a6aa
00055e030003fff6
00055f0b00039d5a
000560010000000a
000561100003d228
00056213000012ba
000563090000014c
0005641f00000399
1005690000464f70
1005720000789145
100583000028b4c0
1005880000134303
10058c00005ad711
10059d000071b141
1005a300000e2df7
1005a70000694f71
1005ad0002514074
0006051e00032093
1006060000692f7d
000608090000014c
00060a0e000388de
10060a00004c405c
00060c000003fff6
10060e00002c47c0
000610150000166a
10061200000e4df3
0006140f0003ff0c
10061600006d407d
10061a0000644401
00061e04000000b0
10061e00002740fc
000620190003fc29
10062200002cd3d0
100626000066dd01
0006270200000008
10062a0000654411
00062b010000000a
10062e0000314df0
1006320000409000
0006340700006eda
0006361700007aef
100636000063b001
10063a000039900c
00063d0c0003819c
10063e00000bbcc3
0006400d00000186
000642080003ffea
10064200001045c3
0006431a0ffc03d7
100646000220dd03
0006471600001b88
0006500a0000023f
000656100003cfc5
000658050000fb3c
00065e060000eff4
00065f1300001705
00066d14000080fa
00066f180000852b
0006711200002d8c
00067911000002b0
0006800b0003e8e2
000684030003fff6
0006861f0003491a
00076f1e00038522
0007701400008009
1007700000285fc0
0007751000000cdf
1007760000003fcf
000777010000000a
000779180000852b
10077a000011cf0f
00077d080003ffea
10078000002650cc
10078500001aa013
000789160000174f
10078900004f3050
10078f00000aa1c3
000790090000014c
00079213000011d7
10079300003355c4
0007950c00006d8d
100798000055c144
00079b0700006eda
10079c0000505d40
00079e1700007aef
00079f0200000008
1007a2000040a510
0007a3190003fc29
0007a5000003fff6
0007a61100001f1a
0007ab030003fff6
1007ab000012330f
0007ac0e00005b95
0007b2050000fb3c
1007b400002dc1c0
0007b6120003d408
0007b71a000403d7
0007b80d0003b3c9
1007b900003050c4
0007ba1500001231
0007c20f0000022f
0007c60b0003bdc4
1007ca00003b3310
0007cb060000eff4
0007cd04000000b0
1007cf00004cc350
0007d10a0000023f
1007d800004d3750
0007da1f00023056
1007dc00004bc340
1007e50000325dc4
1007f600004a505c
100807000026e4cc
100818000001a3df
10081d00000cccc7
10082e00000217df
100833000042c014
10083700002b30c0
10083b00004ec440
10084100001c3103
10085200023fc500
0009551e00027a63
10095600000ab1c3
00095a1400007d77
10095a000008b4c3
00095b000003fff6
00095c120003ead5
00095d0c0000783f
10095e0000376f40
0009610d0000324c
1009620000184113
1009660000134313
0009670e00006c01
0009690f0003fde4
10096a000030d500
10096e00000fb00f
10097200000727d3
000975080003ffea
1009760000162413
10097a00003cd140
00097c0700006eda
10097e000029b01c
0009801700007aef
10098200000920d3
10098600000c25d3
10098a00000994d3
00098d100003f03d
10098e000017d503
00098f0a0000023f
00099004000000b0
10099200003bb450
000994030003fff6
1009960000284c0c
10099a000032b34c
00099e090000014c
10099e000035404c
1009a2000011241f
0009a311000024ef
1009a600000d230f
0009a90200000008
0009aa0b00002802
1009aa00003d6540
0009ad060000eff4
1009ae0000144c03
1009b200022465c0
0009b5150003efcf
0009bb130003f282
0009bc160003f4ed
0009cb180000852b
0009cf010000000a
0009d11a000c03d7
0009d2050000fb3c
0009d8190003fc29
0009dc1f0000fcf3
000b1a1e0001ea9d
100b1b000050c341
000b1c0200000008
000b23050000fb3c
000b26060000eff4
000b270d00001a47
000b2904000000b0
000b2c1100002f34
100b2c000021c4c0
000b2f1a0b6c03d7
000b300c00007ecd
000b350a0000023f
100b35000022a4d0
000b3a010000000a
100b3a00004e304d
000b3e0e00007436
000b411400007dc3
000b430f0003fefc
100b43000039cc40
000b49120003f976
100b49000026a70c
000b4d000003fff6
100b4e00002bc700
000b51100003d756
000b521700007aef
100b53000026130c
100b590002475401
000b5f150003e611
000b600b00000461
000b61130003e9f2
000b63030003fff6
000b6b180000852b
000b6d160003eb2f
000b75190003fc29
000b770700006eda
000b79080003ffea
000b7a090000014c
000b7b1f00016e21
000c031e000270f2
100c040000173300
000c05030003fff6
000c070c00038971
000c080b000031ee
100c080000213104
000c0c110003ddc8
100c0c00004ca351
000c0d1a000803d7
000c10100000260e
100c1000002b3040
000c11080003ffea
000c14050000fb3c
100c140000005fcc
000c151700007aef
000c160f0003fccf
100c18000047a35d
000c1b0200000008
000c1c000003fff6
100c1c00001c3100
000c1e150003eba5
000c1f190003fc29
000c200a0000023f
100c200000571555
000c210700006eda
000c22120003fc2a
000c23130003f0d9
100c2400001e5c04
000c25010000000a
000c26140000814a
000c2704000000b0
100c28000002eccc
000c29090000014c
000c2a0e00038d3a
000c2b0d00001ffa
100c2c00003d3401
000c2d060000eff4
000c2f160003f0c3
000c30180000852b
100c30000211cf0c
000c321f0003a423
f000000000000000
