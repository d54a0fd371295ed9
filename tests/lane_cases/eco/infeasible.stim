2000010000000004
00000a1e0001480d
00000b030003fff6
10000b0000423415
00000d130003f69c
00000e100003e515
10000f00000257c0
0000110e000071dd
0000120400000152
000013120003fc03
0000151400008049
10001500002c5540
000016080003ffea
0000180700006eda
00001b190003fc29
10001b000033c154
00001c1a0b0403d7
00001d000003fff6
00001e0d0003dce9
00001f090000007a
000021180000852b
1000210000541d75
0000220f000005ff
000023160003f51d
000024050000fb26
000025010000000a
1000250000255740
0000280200000008
0000290b0003d0bd
00002a1100001ee9
10002b0000195130
00002c150003efff
10003100001135d4
0000320c0000771c
000033060000f012
10003500001095d4
0000360a000000d3
0000371700007aef
0000381f0001698a
10003b00004ea141
10003f0000413405
10004500002bc140
10004900000357d0
10004f000054a175
10005500002ce150
10005900002dcc74
10005f000001c3c0
1000630000375311
1000690000275070
10006f000049ac71
1000750002305054
0001501e00007a88
000151010000000a
10015100003ad440
000152030003fff6
0001530e0003bdd9
0001540c0003a135
0001551500001a20
10015700000fb00f
0001591a0bd003d7
00015b1700007aef
10015b00002cb710
00015c1300001cd7
00015d090000006a
00015f050000fb26
10016100000127cf
000162140000803f
000164190003fc29
1001650000236dc0
0001660400000152
000167110003d2be
00016b0f0003f66f
10016b000018b513
00016e0b00005632
000170060000f012
0001710a000000b8
10017100000db70f
0001721600001f3e
0001770700006eda
10017700002a241c
000178180000852b
0001790200000008
00017b080003ffea
10017d000014b003
0001810d00006318
000182100003ef45
10018300001c40cc
0001841200003dfe
000185000003fff6
0001871f0002561f
100187000027971c
10018b00001f67c0
10018f00000f4c0f
10019500001b27dc
1001990000134313
10019d00001ed3c0
1001a100001d40dc
1001a700003bb450
1001ab00000bb1d3
1001b100000320cf
1001b500001e6fc0
1001bb0000162413
1001c1000011df03
1001c7000227231c
0002c31e00008e57
0002c40b00006893
1002c400000d4300
0002c61a024003d7
0002c80f00000ac2
1002c800002cb511
0002c9150003f43f
0002ca010000000a
0002cb0a000000c3
0002cc160003f95d
1002ce00002d4c05
0002d1190003fc29
0002d20900000071
0002d30200000008
1002d40000294401
0002d5060000f012
1002da0000324f41
0002dd0700006eda
0002de130000016e
1002de0000182114
0002df0400000152
0002e10d00006083
1002e200003b9455
0002e51700007aef
0002e7000003fff6
0002e81400007fff
1002e800001cd440
0002e9030003fff6
0002ea100000182c
1002ec00000840c4
0002ee080003ffea
1002f000002f2415
1002f40000334741
0002f7050000fb26
0002f9180000852b
1002fa000027b711
0002fc0e000045de
1003000000234d44
000301110003ffd9
0003040c000049cf
000305120003e7fb
100306000009b4d4
0003091f0000d154
10030a0000a1d5c4
100310000038b151
10031400000b45c4
10031a00001d4050
1003200000124100
10032400000247d0
10032800000745d0
10032e0000056dc0
10033400002bd501
10033a000230b505
0004451e00004482
1004460000055fc3
000448160003e575
000449190003fc29
00044a1100000309
10044a0000415c0d
00044b1a00e803d7
00044e0d00006773
100450000027871c
0004510e0003c4e4
000452050000fb26
0004530400000152
100454000025af0c
0004560a000000c4
000458150003e057
0004591000002b89
10045a00001da4dc
00045d0200000008
10045e000036a45c
000461000003fff6
0004620b00007913
0004640f0003f4b3
10046400002ca710
0004651700007aef
000467010000000a
000468180000852b
000469140000803e
00046a120003d16f
10046a00004c374d
00046c080003ffea
00046e130003e9f5
10046e000039cc40
00046f030003fff6
0004700900000071
000472060000f012
1004740000193fcc
0004750c0003d618
0004760700006eda
0004771f0001eb70
10047a00004ac511
1004800000455311
1004860000003fcf
10048a00000657c3
10048e000055c141
10049200001e5fc0
10049600003ecf0d
10049a000040a71d
10049e00002f1410
1004a200004f305d
1004a8000005c3c3
1004ac00003cc140
1004b0000022a4d0
1004b40000533041
1004b8000029a01c
1004be0000385740
1004c200021f57c0
0005d71e00038290
0005d8030003fff6
1005d800002b4c07
0005d9130003f828
0005da060000f012
0005db0c00038551
0005dc090000004e
0005dd0e00039054
0005de160003f7f3
1005de0000394fc0
0005df0700006eda
1005e200003e40d0
0005e31200001814
0005e41a06a803d7
0005e51700007aef
0005e60d0003d676
1005e600006fb450
0005e70a00000086
0005e81400008014
0005ea050000fb26
1005ea00006f0450
0005eb080003ffea
0005ec010000000a
0005ed110003e1ea
0005ee0b0003db5b
0005ef0200000008
0005f01000000602
1005f00000249003
0005f10f0003f961
0005f4150003f2d5
1005f400002e4137
0005f5180000852b
0005f6000003fff6
0005f7190003fc29
0005f80400000152
1005f8000063b34c
0005f91f0002340a
1005fe000065dc7c
10060200005d4404
10060600003d20c0
10060c00004360f4
10061200001125d3
10061600003b47d0
10061a000058bd00
10061e000048d1d4
10062400005c4c04
10062a00006d4070
10062e0000224313
10063400000927c3
10063a00001691c7
100640000033d3dc
1006460000262413
10064a000060b504
10065000023db4c0
0007411e00036042
0007420e0003b08a
100742000051af00
0007440c0003970b
000745010000000a
100746000056a010
000748060000f012
0007490900000045
10074c000083c701
00074e0d0003a738
100750000048c1d4
100754000097cc4d
000756190003fc29
100758000037c4dc
00075c050000fb26
10075c00007ee03d
100760000044c4c4
000761160003e343
000764130003e4ae
0007660700006eda
10076600001fcf33
0007691700007aef
10076c00009fa441
00076e0f0003f6a5
000770110003c357
000771000003fff6
000772180000852b
10077200001035c3
00077612000025e5
1007760000601104
000777030003fff6
0007791a095003d7
00077b150003de25
10077c00002e5137
00077d0400000152
100782000087c011
000783080003ffea
00078510000016c4
0007860b0003b6bd
1007860000a55075
00078a0a00000077
10078c00007cc70d
00078e0200000008
0007901400007fff
0007911f00015d27
10079200007a3554
100798000003ccff
10079c00006c3750
1007a00000745074
1007a400008b5111
1007a80000521300
1007ac00006cac70
1007b2000004cccf
1007b8000043ccc4
1007bc0000591100
1007c2000062c37c
1007c600021e540f
0008fc1e000355ed
1008fd000020acf4
1009010000281c30
10090500001d30c0
000906000003fff6
000907010000000a
0009080200000008
000909030003fff6
10090900003ca174
00090a0400000152
00090b050000fb26
00090c060000f012
00090d0700006eda
10090d000006c1c3
00090e080003ffea
10091100002f3404
1009150000143c37
10091900003f5331
10091d000007acf7
0009210900000059
1009210000551d75
0009220a0000009a
0009230b0003e016
0009240c00038458
0009250d0003fc10
10092500003acc44
0009260e000388eb
0009270f00000600
000928100003c8c4
0009291100000aeb
1009290000135103
00092a1200002c51
00092b13000019e3
00092c1400007f6b
00092d15000016dc
10092d0000311104
00092e1600001bfa
00092f1700007aef
000930180000852b
000931190003fc29
10093100002bcd00
0009321a0fdc03d7
0009331f0002496f
1009350000413c31
1009390000455101
10093d0000183107
10094100000aa1f7
10094500004dac71
100949000046c035
10094d000018c507
100951000010c003
100955000021ccc4
100959000219c3f0
000a6e1e000362ff
100a6f00002950dc
100a73000015c03f
100a7700001135d3
000a78000003fff6
000a79010000000a
000a7a0200000008
000a7b030003fff6
100a7b0000233ffc
000a7c0400000152
000a7d050000fb26
000a7e060000f012
000a7f0700006eda
100a7f0000565540
000a80080003ffea
100a830000195333
100a87000033e1d0
100a8b000034af3c
100a8f00003fc030
000a93090000006f
100a93000010c1d3
000a940a000000c1
000a950b0003a1ac
000a960c0003a92d
000a970d0003bf32
100a9700003455d0
000a980e00039c05
000a990f00000ace
000a9a100003c077
000a9b1100002ea1
100a9b00000937c3
000a9c12000010e9
000a9d1300001db9
000a9e1400008068
000a9f1500001b32
100a9f0000205133
000aa01600002050
000aa11700007aef
000aa2180000852b
000aa3190003fc29
100aa3000007c3f3
000aa41a06c003d7
000aa51f00002942
100aa7000036130c
100aab000037a71c
100aaf000029c4dc
100ab3000046c37c
100ab70000163c0f
100abb00003050d0
100abf000042cd30
100ac3000018341f
100ac700001cc033
100acb00001f3413
100acf00000aacf3
100ad3000030c4d0
100ad7000035333c
100adb000018cf33
100adf000038c03c
100ae3000212af0f
000c281e000089db
100c2900004ea141
100c2d000043ad05
100c310000275070
000c32000003fff6
000c33010000000a
000c340200000008
000c35030003fff6
100c35000029c450
000c360400000152
000c37050000fb26
000c38060000f012
000c390700006eda
100c390000145310
000c3a080003ffea
100c3d0000453115
100c4100001a3100
100c45000050ac75
100c49000027cc40
000c4d090000006e
100c4d00001cc034
000c4e0a000000be
000c4f0b00003ce5
000c500c00038f8b
000c510d00001bd5
100c51000006c4d0
000c520e00038c26
000c530f0000058e
000c541000004348
000c55110003db71
100c550002513075
000c56120003e147
000c57130003e156
000c581400007fc5
000c59150003e068
000c5a160003e586
000c5b1700007aef
000c5c180000852b
000c5d190003fc29
000c5e1a07e803d7
000c5f1f00037404
f000000000000000
