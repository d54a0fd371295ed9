2000010000000004
0000091e000107c1
10000a0002551d45
00000e1300000359
10000e0000463f71
000010120003e2a0
100012000053a455
0000161500000161
100016000000e3f0
00001a050000fb3c
00001b180000852b
00001e1700007aef
00001f0f0000006c
0000210d00003629
000023090000014c
0000280400000050
00002b0a0000023f
00002c030003fff6
00002d000003fff6
000030080003ffea
0000320700006eda
0000330e00006a1f
000036160000067f
0000390200000008
00003b1a09d803d7
00003d0c000070e7
00003f060000eff4
00004111000009e2
000042100000137f
000044010000000a
000045190003fc29
0000460b00003da9
000048140000814a
00004b1f00021647
0000721e0002fc00
100073000031e170
000075030003fff6
000076000003fff6
1000770000393c0d
000078050000fb3c
00007a1a026c03d7
00007c0d0003cff1
10007c00002bc340
00007d11000015d9
00007f1600001aa2
0000810f000001ab
100081000014a71c
0000831700007aef
1000860000305050
000089060000eff4
00008b0200000008
10008b000038c03d
00008d0c000395f1
0000901500001584
000092100003cdbb
1000930000553d41
100098000025c35c
10009c000036a70d
00009f090000014c
0000a3010000000a
0000a40700006eda
1000a40000435131
1000a90000315d70
1000ad00002a5f70
0000ae0b0003b87d
0000b31300001516
0000b4180000852b
1000b50002383c3d
0000b7080003ffea
0000b90a0000023f
1000ba00000650dc
0000bb1400007fd5
0000bc190003fc29
0000bd0e000392fb
1000be000009e3d0
0000c00400000050
0000c21200001c6d
1000c20000573551
0000c41f0000219f
1000c600002ecc40
1000ce00004ca45d
1000d300001fcd30
00017b1e0002f5b8
00017c080003ffea
10017c000000a3cf
00017d15000018e2
00017f0700006eda
0001800d00038b08
1001800000565544
000181050000fb3c
0001820400000050
00018314000081ec
000184000003fff6
1001840000375c0c
000185010000000a
000186120003e921
0001871600001e00
0001880e0003e95b
10018800000c15d3
0001891300001870
00018a1700007aef
00018c030003fff6
10018c00000637c3
00018d1a02bc03d7
00018e100003de2f
00018f0200000008
000190060000eff4
10019000000137cf
0001910a0000023f
000193180000852b
00019411000038b1
100194000037c00c
000195090000014c
000196190003fc29
0001970c000001c7
10019800001115d7
0001990b00037f0e
00019a0f000000da
00019b1f00010db0
10019c0000425404
1001a000003fc500
1001a4000052ec44
1001a80000443104
1001ac00000ea4d7
1001b0000003c4cf
1001b400004e3040
1001b800003435d4
1001bc00000910d3
1001c000000d30c7
1001c4000055c144
1001c8000015c01f
10026200023e1410
1002660000053fc3
10026a000004a4df
10026e000044c504
100272000002cccf
0002b21e0000d84d
0002b30c0003df14
1002b3000049bf3c
0002b7050000fb3c
1002b700004bb70c
0002b81200000302
0002ba150000013c
0002bb0f00000373
1002bb000035dccc
0002bc010000000a
0002bf0400000050
1002bf00021a230f
0002c20e0003e68f
0002c31a0fd003d7
1002c30000542c30
1002c70000394fc0
0002c8160000065a
1002cb00003347cc
0002cc190003fc29
0002cd100000174d
0002ce030003fff6
0002cf0200000008
1002cf000067d44c
0002d00d00007465
0002d2110003e5b2
0002d3130000057b
1002d300002b4c07
0002d60700006eda
1002d7000050bf30
0002da180000852b
1002db0000082fc3
0002dc000003fff6
1002df00001240f7
0002e20b00007b0a
1002e300006fb450
0002e51700007aef
0002e6080003ffea
1002e700002fb507
0002e9090000014c
0002eb0a0000023f
0002ec1400007ebd
0002f1060000eff4
0002f21f0001696f
00033d1e00031ab0
00033e1200000663
10033e00023d4d41
00033f0c0003c378
000341030003fff6
0003421400007dba
10034200002eb001
000344090000014c
00034713000011e1
0003481500000e03
0003490d0003a11c
00034a110000228d
00034f190003fc29
000350180000852b
000351000003fff6
0003531a079003d7
000355050000fb3c
00035b0400000050
00035d0200000008
00035e1700007aef
00035f100003d711
0003640a0000023f
0003650b00039084
000366080003ffea
0003670f0003fdea
0003681600001321
00036d060000eff4
000370010000000a
0003720700006eda
0003730e0003b7f3
0003741f00018254
00039c1e00034a45
10039d000203d4cc
0003a6000003fff6
0003a7010000000a
0003a80200000008
0003a9030003fff6
0003aa0400000050
0003ab050000fb3c
0003ac060000eff4
0003ad0700006eda
0003ae080003ffea
0003c1090000014c
0003c20a0000023f
0003c30b00007b09
0003c40c0000245b
0003c50d00006978
0003c60e0000376b
0003c70f000000b2
0003c81000002bc6
0003c9110003cdf1
0003ca1200000649
0003cb1300001750
0003cc1400008097
0003cd150000117e
0003ce160000169c
0003cf1700007aef
0003d0180000852b
0003d1190003fc29
0003d21a01dc03d7
0003d31f0003d5ef
0003f91e00032609
1003fa000011af3c
1003fe000255a141
000403000003fff6
000404010000000a
0004050200000008
000406030003fff6
0004070400000050
000408050000fb3c
000409060000eff4
00040a0700006eda
00040b080003ffea
00041e090000014c
00041f0a0000023f
0004200b00039b3f
0004210c00004d1f
0004220d0003afc6
0004230e00005815
0004240f0003fcc3
000425100003d0a4
0004261100000bc6
0004271200002396
000428130003eb01
0004291400007dc6
00042a150003e514
00042b160003ea32
00042c1700007aef
00042d180000852b
00042e190003fc29
00042f1a061003d7
0004301f00030b7a
0004631e0003065a
1004640000564540
10046800003cbf00
10046c000237971c
00046d000003fff6
00046e010000000a
00046f0200000008
000470030003fff6
0004710400000050
000472050000fb3c
000473060000eff4
0004740700006eda
000475080003ffea
000488090000014c
0004890a0000023f
00048a0b000057d6
00048b0c00005cd8
00048c0d00004f5d
00048d0e000058dd
00048e0f000001c6
00048f10000017a0
00049011000001bc
000491120003e6a4
000492130000036a
0004931400007f9e
000494150003ff3f
000495160000045d
0004961700007aef
000497180000852b
000498190003fc29
0004991a032003d7
00049a1f000006f5
0004d81e00007789
1004d9000200c3cc
0004e2000003fff6
0004e3010000000a
0004e40200000008
0004e5030003fff6
0004e60400000050
0004e7050000fb3c
0004e8060000eff4
0004e90700006eda
0004ea080003ffea
0004fd090000014c
0004fe0a0000023f
0004ff0b00039352
0005000c00004287
0005010d0003a887
0005020e000050e4
0005030f0003fca7
000504100003ceab
000505110000066d
0005061200002ae9
000507130003e8c8
0005081400007eda
000509150003e6cf
00050a160003ebed
00050b1700007aef
00050c180000852b
00050d190003fc29
00050e1a010c03d7
00050f1f0002155a
f000000000000000
