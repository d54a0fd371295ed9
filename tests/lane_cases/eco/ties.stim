2000010000000004
00000b1e00002b0b
10000c0000779171
1000100000082fc3
10001400001b6313
000015000003fff6
000016010000000a
0000170200000008
000018030003fff6
100018000032e1c0
000019040003ffb0
00001a050000fb3c
00001b060000eff4
00001c0700006eda
10001c0000206133
00001d080003ffea
100020000073ec71
10002400003e6310
100028000029e4dc
10002c000005e4cf
000030090000014c
1000300000706f71
0000310a0000023f
0000320b00039111
0000330c0003c026
0000340d0003a1f3
10003400003cef00
0000350e0003b6dc
0000360f0003fc4d
000037100003d693
0000381100001eec
1000380002666131
0000391200000a82
00003a1300001079
00003b1400007fff
00003c1500000efe
00003d160000141c
00003e1700007aef
00003f180000852b
000040190003fc29
0000411a00f803d7
0000421f00006320
0000ec1e00027429
1000ed000013631c
1000f100004dec41
1000f5000047674d
0000f6000003fff6
0000f7010000000a
0000f80200000008
0000f9030003fff6
1000f90000526551
0000fa040003ffb0
0000fb050000fb3c
0000fc060000eff4
0000fd0700006eda
1000fd00003de011
0000fe080003ffea
10010100000267dc
10010500004ae45d
10010900004ce351
10010d000048ec4d
000111090000014c
100111000027205c
0001120a0000023f
0001130b000050f9
0001140c000062d4
0001150d000051bc
100115000248175d
0001160e000056af
0001170f0003fd67
00011810000005b5
0001191100001868
00011a120003e1e4
00011b130003f7bb
00011c1400007f87
00011d150003f791
00011e160003fcaf
00011f1700007aef
000120180000852b
000121190003fc29
0001221a0c9403d7
0001231f0001ebaf
0001c51e000080ec
1001c60000571044
1001ca0000541044
1001ce0000636101
0001cf000003fff6
0001d0010000000a
0001d10200000008
0001d2030003fff6
1001d20000386c0c
0001d3040003ffb0
0001d4050000fb3c
0001d5060000eff4
0001d60700006eda
1001d6000064e035
0001d7080003ffea
1001da00003e6400
1001de00004fe440
1001e2000063e501
1001e6000048674c
0001ea090000014c
1001ea000016640f
0001eb0a0000023f
0001ec0b00000320
0001ed0c00008087
0001ee0d00001048
1001ee00002b60f0
0001ef0e00007606
0001f00f000000b6
0001f1100003e79d
0001f2110000270f
1001f2000262ed01
0001f3120003f155
0001f4130003f288
0001f51400008122
0001f6150003efd5
0001f7160003f4f3
0001f81700007aef
0001f9180000852b
0001fa190003fc29
0001fb1a061803d7
0001fc1f00031f39
0002a91e000337dc
1002aa00004f6540
1002ae00003ced00
1002b200003c6130
0002b3000003fff6
0002b4010000000a
0002b50200000008
0002b6030003fff6
1002b600003fe034
0002b7040003ffb0
0002b8050000fb3c
0002b9060000eff4
0002ba0700006eda
1002ba0000526044
0002bb080003ffea
1002be000043ed04
1002c200002eecc4
1002c600004a6070
1002ca000047e340
0002ce090000014c
1002ce000027ecc0
0002cf0a0000023f
0002d00b000004b3
0002d10c000380b0
0002d20d00000a50
1002d20000361300
0002d30e0003894f
0002d40f000001e8
0002d5100003f5e4
0002d6110003ed57
1002d600029b9300
0002d71200001cc5
0002d813000005e6
0002d91400007ecd
0002da150000007e
0002db160000059c
0002dc1700007aef
0002dd180000852b
0002de190003fc29
0002df1a012403d7
0002e01f0002e510
00038a1e0003b593
10038b0001d80407
10038f0000218cc4
1003930000160407
000394000003fff6
000395010000000a
0003960200000008
000397030003fff6
10039700001ae3c0
000398040003ffb0
000399050000fb3c
00039a060000eff4
00039b0700006eda
10039b000001e3c3
00039c080003ffea
10039f000210e003
0003af090000014c
0003b00a0000023f
0003b10b0000255d
0003b20c000386e6
0003b30d00002c29
0003b40e00039158
0003b50f00000288
0003b6100003f68d
0003b7110003ea87
0003b81200001eed
0003b9130000097b
0003ba1400007d7b
0003bb15000008fd
0003bc1600000e1b
0003bd1700007aef
0003be180000852b
0003bf190003fc29
0003c01a061c03d7
0003c11f0003bf76
0004271e00014d93
10042800001f6fc0
10042c000010e00f
10043000003b6040
000431000003fff6
000432010000000a
0004330200000008
000434030003fff6
100434000015e003
000435040003ffb0
000436050000fb3c
000437060000eff4
0004380700006eda
1004380000476c01
000439080003ffea
10043c0000396740
10044000001ee3f0
10044400001ceccc
100448000017ed03
00044c090000014c
10044c0000478001
00044d0a0000023f
00044e0b0003f923
00044f0c00007fc6
0004500d0000084e
1004500000268f0c
0004510e000076da
0004520f00000186
000453100003e2f6
00045411000026c2
10045400026b8001
000455120003f648
000456130003f156
0004571400007fea
000458150003ecd2
000459160003f1f0
00045a1700007aef
00045b180000852b
00045c190003fc29
00045d1a025803d7
00045e1f00035e95
f000000000000000
