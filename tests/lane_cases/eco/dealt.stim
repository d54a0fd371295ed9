2000010000000004
0000081e000267e5
1000090000003fff
10000d00000237cf
10001100000450ff
000012000003fff6
000013010000000a
0000140200000008
000015030003fff6
10001500000650df
0000160400000070
000017050000fb3c
000018060000eff4
0000190700006eda
1000190000083fc3
00001a080003ffea
10001d00000a37d3
10002100000c10c3
10002500000e3df3
10002900001035c3
00002d090000014c
10002d00001250f7
00002e0a0000023f
00002f0b00005375
0000300c0000610c
0000310d00004d96
10003100001450d7
0000320e00005a6b
0000330f000002f7
000034100000125d
00003511000008fd
1000350000163dc7
000036120003e4a7
0000371300000021
0000381400007ffe
000039150003fd90
10003900001835d7
00003a16000002ae
00003b1700007aef
00003c180000852b
00003d190003fc29
10003d00001a330f
00003e1a0d8403d7
00003f1f00006247
10004100001c5c3f
10004500001e540f
1000490000205333
10004d0000225313
1000510000243c03
1000550000263413
1000590000283103
10005d00002a5c37
10006100002c5407
10006500002e5137
1000690000305117
10006d0000323fcc
10007100003437dc
10007500003630cc
1000790000383ff0
10007d00003a37c0
10008100003c30f0
10008500003e30d0
1000890000403dc0
10008d00004235d0
10009100004430c4
1000950000463df4
10009900004835c4
10009d00004a333c
1000a100004c331c
1000a500004e3c0c
1000a9000050341c
1000ad0000521300
1000b10000541c30
1000b50000561400
1000b90000583130
1000bd00005a3110
1000c100005c3c04
1000c500005e3414
1000c90000601104
1000cd0000623f7c
1000d1000064374c
1000d5000066507c
1000d9000068505c
1000dd00006a3f40
1000e100006c3750
1000e500006e1040
1000e90000703d70
1000ed0000723540
1000f10000745074
1000f50000765054
1000f90000783d44
1000fd00007a3554
10010100007c330d
10010500007e5c3d
100109000080540d
10010d0000825331
1001110000845311
1001150000863c01
1001190000883411
10011d00008a3101
10012100008c5c35
10012500008e5405
1001290000905135
10012d0000925115
1001310000943f4d
100135000096375d
100139000098304d
10013d00009a3f71
10014100009c3741
10014500009e3071
1001490000a03051
10014d0000a23d41
1001510000a43551
1001550000a63045
1001590000a83d75
10015d0002aa3545
0004611e0003a5ac
100462000000c3ff
100466000002c3df
10046a000004cccf
00046b000003fff6
00046c010000000a
00046d0200000008
00046e030003fff6
10046e000006c4df
00046f0400000070
000470050000fb3c
000471060000eff4
0004720700006eda
100472000008a3c3
000473080003ffea
10047600000aacf3
10047a00000ca4c3
10047e00000ec1f3
100482000010c1d3
000486090000014c
100486000012ccc7
0004870a0000023f
0004880b0003ceb4
0004890c000389e0
00048a0d0003e0b4
10048a000014c4d7
00048b0e00038d0b
00048c0f000000c1
00048d100003d9e9
00048e11000004e3
10048e000016a1c7
00048f1200002135
0004901300000f64
0004911400007fff
0004921500000ab2
100492000018cf3f
0004931600000fd0
0004941700007aef
000495180000852b
000496190003fc29
10049600001ac70f
0004971a02b803d7
0004981f0002d15e
10049a00001ce03f
10049e00001ee01f
1004a2000020cf03
1004a6000022c713
1004aa000024a003
1004ae000026cd33
1004b2000028c503
1004b600002ae037
1004ba00002ce017
1004be00002ecd07
1004c2000030c517
1004c6000032a3cc
1004ca000034ccfc
1004ce000036c4cc
1004d2000038c3f0
1004d600003ac3d0
1004da00003cacc0
1004de00003ea4d0
1004e2000040a1c0
1004e6000042ccf4
1004ea000044c4c4
1004ee000046c1f4
1004f2000048c1d4
1004f600004aaf0c
1004fa00004ca71c
1004fe00004ea00c
100502000050af30
100506000052a700
10050a000054a030
10050e000056a010
100512000058ad00
10051600005aa510
10051a00005ca004
10051e00005ead34
100522000060a504
100526000062c37c
10052a000064c35c
10052e000066cc4c
100532000068c45c
10053600006aa340
10053a00006cac70
10053e00006ea440
100542000070c170
100546000072c150
10054a000074cc44
10054e000076c454
100552000078a144
10055600007acf3d
10055a00007cc70d
10055e00007ee03d
100562000080e01d
100566000082cf01
10056a000084c711
10056e000086a001
100572000088cd31
10057600008ac501
10057a00008ce035
10057e00008ee015
100582000090cd05
100586000092c515
10058a000094a34d
10058e000096cc7d
100592000098c44d
10059600009ac371
10059a00009cc351
10059e00009eac41
1005a20000a0a451
1005a60000a2a141
1005aa0000a4cc75
1005ae0000a6c445
1005b20000a8c175
1005b60002aac155
0008bb1e000394a0
1008bc0000013fcf
1008c000000337df
1008c400000530cf
0008c5000003fff6
0008c6010000000a
0008c70200000008
0008c8030003fff6
1008c80000073ff3
0008c90400000070
0008ca050000fb3c
0008cb060000eff4
0008cc0700006eda
1008cc00000937c3
0008cd080003ffea
1008d000000b30f3
1008d400000d30d3
1008d800000f3dc3
1008dc00001135d3
0008e0090000014c
1008e000001330c7
0008e10a0000023f
0008e20b0003af3c
0008e30c00039cb4
0008e40d0003b259
1008e40000153df7
0008e50e0003a5a4
0008e60f0003fdc6
0008e7100003f30c
0008e8110003f063
1008e800001735c7
0008e91200001c91
0008ea130003fcc7
0008eb1400007ffe
0008ec150003f831
1008ec000019533f
0008ed160003fd4f
0008ee1700007aef
0008ef180000852b
0008f0190003fc29
1008f000001b531f
0008f11a053c03d7
0008f21f0003ac32
1008f400001d5c0f
1008f800001f541f
1008fc0000213303
1009000000233c33
1009040000253403
1009080000275133
10090c0000295113
10091000002b5c07
10091400002d5417
10091800002f3107
10091c0000313ffc
10092000003337cc
10092400003550fc
10092800003750dc
10092c0000393fc0
10093000003b37d0
10093400003d10c0
10093800003f3df0
10093c00004135c0
10094000004350f4
10094400004550d4
1009480000473dc4
10094c00004935d4
10095000004b130c
10095400004d3c3c
10095800004f340c
10095c0000513330
1009600000533310
1009640000551c00
1009680000571410
10096c0000591100
10097000005b3c34
10097400005d3404
10097800005f3134
10097c0000613114
1009800000633f4c
100984000065375c
100988000067304c
10098c0000693f70
10099000006b3740
10099400006d3070
10099800006f3050
10099c0000713d40
1009a00000733550
1009a40000753044
1009a80000773d74
1009ac0000793544
1009b000007b533d
1009b400007d531d
1009b800007f5c0d
1009bc000081541d
1009c00000833301
1009c40000853c31
1009c80000873401
1009cc0000895131
1009d000008b5111
1009d400008d5c05
1009d800008f5415
1009dc0000913105
1009e00000933f7d
1009e4000095374d
1009e8000097507d
1009ec000099505d
1009f000009b3f41
1009f400009d3751
1009f800009f1041
1009fc0000a13d71
100a000000a33541
100a040000a55075
100a080000a75055
100a0c0000a93d45
100a100002ab3555
000d181e00026b56
100d19000001a3cf
100d1d000003ccff
100d21000005c4cf
000d22000003fff6
000d23010000000a
000d240200000008
000d25030003fff6
100d25000007c3f3
000d260400000070
000d27050000fb3c
000d28060000eff4
000d290700006eda
100d29000009c3d3
000d2a080003ffea
100d2d00000bacc3
100d3100000da4d3
100d3500000fa1c3
100d39000011ccf7
000d3d090000014c
100d3d000013c4c7
000d3e0a0000023f
000d3f0b000386a2
000d400c000028ab
000d410d00038cdd
100d41000015c1f7
000d420e00001ea4
000d430f0003fd99
000d44100003e9a0
000d451100001e92
100d45000017c1d7
000d46120003f7ce
000d471300000787
000d481400008000
000d491500000199
100d49000019cf0f
000d4a16000006b7
000d4b1700007aef
000d4c180000852b
000d4d190003fc29
100d4d00001bc71f
000d4e1a03e403d7
000d4f1f0003dfb0
100d5100001dc00f
100d5500001fcf33
100d59000021c703
100d5d000023c033
100d61000025c013
100d65000027cd03
100d69000029c513
100d6d00002bc007
100d7100002dcd37
100d7500002fc507
100d79000031c3fc
100d7d000033c3dc
100d81000035cccc
100d85000037c4dc
100d89000039a3c0
100d8d00003bacf0
100d9100003da4c0
100d9500003fc1f0
100d99000041c1d0
100d9d000043ccc4
100da1000045c4d4
100da5000047a1c4
100da9000049af3c
100dad00004ba70c
100db100004dc03c
100db500004fc01c
100db9000051af00
100dbd000053a710
100dc10000558000
100dc5000057ad30
100dc9000059a500
100dcd00005bc034
100dd100005dc014
100dd500005fad04
100dd9000061a514
100ddd000063a34c
100de1000065cc7c
100de5000067c44c
100de9000069c370
100ded00006bc350
100df100006dac40
100df500006fa450
100df9000071a140
100dfd000073cc74
100e01000075c444
100e05000077c174
100e09000079c154
100e0d00007bcf0d
100e1100007dc71d
100e1500007fc00d
100e19000081cf31
100e1d000083c701
100e21000085c031
100e25000087c011
100e29000089cd01
100e2d00008bc511
100e3100008dc005
100e3500008fcd35
100e39000091c505
100e3d000093c37d
100e41000095c35d
100e45000097cc4d
100e49000099c45d
100e4d00009ba341
100e5100009dac71
100e5500009fa441
100e590000a1c171
100e5d0000a3c151
100e610000a5cc45
100e650000a7c455
100e690002a9a145
00118c1e0000fec1
10118d0000006fc0
10119100000247d0
10119500000440d0
001196000003fff6
001197010000000a
0011980200000008
001199030003fff6
10119900000665c0
00119a0400000070
00119b050000fb3c
00119c060000eff4
00119d0700006eda
10119d00000840c4
00119e080003ffea
1011a100000a4dc4
1011a500000c25d4
1011a900000e4310
1011ad0000104400
0011b1090000014c
1011b10000124100
0011b20a0000023f
0011b30b00007961
0011b40c000028a2
0011b50d00006d0f
1011b50000144c04
0011b60e00002ff8
0011b70f00000027
0011b810000021cb
0011b9110003e64c
1011b90000162414
0011ba120003f7ea
0011bb1300000ade
0011bc1400008000
0011bd15000004e7
1011bd0000182114
0011be1600000a05
0011bf1700007aef
0011c0180000852b
0011c1190003fc29
1011c100001a6740
0011c21a06f003d7
0011c31f00008ec4
1011c500001c4040
1011c900001e6d40
1011cd0000204550
1011d10000224054
1011d50000244544
1011d90000264301
1011dd0000284c01
1011e100002a2411
1011e500002c4111
1011e900002e4405
1011ed0000302105
1011f10000324f41
1011f50000342751
1011f90000362051
1011fd0000384541
10120100003a2045
10120500003c2d45
10120900023e0555
00135d1e000049bc
10135e00000193cf
101362000003bccf
101366000005b3f3
001367000003fff6
001368010000000a
0013690200000008
00136a030003fff6
10136a0000079cf3
00136b0400000070
00136c050000fb3c
00136d060000eff4
00136e0700006eda
10136e000009b4c3
00136f080003ffea
10137200000bb1c3
10137600000dbf0f
10137a00000fb03f
10137e000011bf33
001382090000014c
101382000013d703
0013830a0000023f
0013840b00039841
0013850c00004af8
0013860d0003afd1
101386000015b003
0013870e0000581f
0013880f0000014b
001389100003caaf
00138a1100000b08
10138a000017dd03
00138b1200002a4a
00138c130003e78a
00138d1400007fff
00138e150003e311
10138e000019b3fc
00138f160003e82f
0013901700007aef
001391180000852b
001392190003fc29
10139200001bbcfc
0013931a0c8803d7
0013941f0002cd9f
10139600001dd4cc
10139a00001fd3c0
10139e000021dcc0
1013a2000023d1f0
1013a60000259f3c
1013aa000027b70c
1013ae000029b00c
1013b200002bdf00
1013b600002db030
1013ba00002fbd30
1013be000031d500
1013c2000033b34c
1013c6000035dc4c
1013ca000037d370
1013ce000039bc70
1013d200003bd440
1013d600023dd140
0015241e0002c191
1015250000015fc0
10152900000357d0
10152d00000530c0
00152e000003fff6
00152f010000000a
0015300200000008
001531030003fff6
1015310000075df0
0015320400000070
001533050000fb3c
001534060000eff4
0015350700006eda
10153500000955c0
001536080003ffea
10153900000b50f4
10153d00000d50d4
10154100000f3dc4
10154500001135d4
001549090000014c
1015490000133300
00154a0a0000023f
00154b0b0003ff0c
00154c0c00038093
00154d0d000012f0
10154d0000153c30
00154e0e00038a5f
00154f0f00000364
001550100003daa1
001551110003f90e
1015510000173400
0015521200002c52
00155313000013ba
0015541400007edc
0015551500001122
1015550000195130
0015561600001640
0015571700007aef
001558180000852b
001559190003fc29
10155900001b5110
00155a1a0d0c03d7
00155b1f0002c9d6
10155d00001d3c04
10156100001f3414
1015650000211104
1015690000235f70
10156d0000255740
1015710000275070
1015750000295050
10157900002b5d40
10157d00002d5550
10158100002f3044
1015850000313d74
1015890000333544
10158d0000355331
1015910000375311
1015950000393c01
10159900003b3411
10159d00003d3101
1015a100003f3c35
1015a50000413405
1015a90000433135
1015ad0000453115
1015b10000473f41
1015b50000493751
1015b900004b1041
1015bd00004d3d71
1015c100004f3541
1015c50000513075
1015c90000533055
1015cd0000551d45
1015d10002571555
f000000000000000
