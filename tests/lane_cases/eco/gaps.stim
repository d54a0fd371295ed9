2000010000000004
00000a1e0003559e
00000b160003f2e0
10000b00002cc440
00000c120003d297
00000d090000014c
00000e0a0000023f
00000f110000070d
10000f00003ead31
000011130003ec6c
000012190003fc29
000013180000852b
1000130000443135
000015150003edc2
000017010000000a
10001700004eac41
0000181700007aef
0000190200000008
00001a0e0003d890
00001b060000eff4
10001b00000257cc
00001c000003fff6
00001d1a0af003d7
00001e080003ffea
00001f0f0003fc86
10001f000011af3c
000020050000fb3c
000021030003fff6
0000220b00007eec
0000230700006eda
10002300002aac70
0000240d0000706d
00002514000081b7
000026100000265c
0000270c0003e9c4
000028040003ffd0
0000291f000038c4
100029000002ccfc
10002d00003f3131
1000350000205404
1000390002223104
0000ca1e00025c31
0000cb000003fff6
1000cb000085c031
0000cc0200000008
0000cd1700007aef
0000ce0a0000023f
0000cf100003f323
0000d00b00002f91
0000d1190003fc29
0000d20700006eda
0000d3010000000a
0000d40c000076d5
0000d5030003fff6
0000d6130003f257
0000d7180000852b
0000d80e000068ce
0000d9160003f772
0000da1100002647
0000db060000eff4
0000dc1a0cc403d7
0000dd090000014c
0000de040003ffd0
0000df0d000038aa
0000e0050000fb3c
0000e1150003f254
0000e21400007fff
0000e3120003e697
0000e5080003ffea
0000e60f00000065
0000e71f0002d6c4
1000ea00005ca004
10010b00000b30f3
10012300004b130c
10014a00004c331c
10015300009b3f41
10016c00004ba70c
1001940000905135
1001ad0000205333
1001ba000015c1f7
1001c3000087c011
1001cb00024835c4
0001fe1e000048af
1001ff00005ebd35
0002001a0d7803d7
00020115000012d6
0002021700007aef
00020311000030ac
0002040700006eda
000205180000852b
000206040003ffd0
000207030003fff6
0002080c00003ab1
000209100003f824
00020b130000166e
00020c010000000a
00020e190003fc29
00020f060000eff4
000210080003ffea
0002110b00038ee7
0002120e000021e4
00021316000017f4
0002140a0000023f
000215120003d730
000216090000014c
0002170f0003fe61
0002180200000008
100218000035dc4c
000219000003fff6
00021a050000fb3c
00021b1400007ed8
00021c0d00038dc7
00021d1f00010e9c
10021d00006b2741
1002290000562401
10022e00001045c0
1002590000584131
100275000075b445
10028e0000414540
10029500003d2040
100299000046d174
1002a100006a2f41
1002a8000001b3cc
1002c70000534311
1002ef00002d4414
10030e0000792545
10032700006e9441
100340000038d370
1003490000744075
10035500000c20c0
10035b0000262410
10036100000fb1c0
10036d0000712d41
100394000245d454
0003c41e000335cd
0003c5050000fb3c
1003c5000019d3f0
0003c60200000008
0003c7180000852b
0003c8030003fff6
0003c91400007d75
0003ca010000000a
0003cb0b0000534d
0003cd000003fff6
0003ce0c0003a081
0003cf040003ffd0
0003d01a048c03d7
0003d1090000014c
0003d20700006eda
0003d3160003f388
0003d41000002a85
0003d6060000eff4
0003d70d00004089
0003d8120003ea7a
0003d90f0000002e
0003da110003eb02
0003db1700007aef
0003dc150003ee6a
0003dd0e00039bda
0003de080003ffea
0003df130003eef9
0003e00a0000023f
0003e2190003fc29
0003e31f000169b0
1003e400001d40c0
1003ef000001b3c3
10041500000fb033
10042e000017bd07
10044f00003b4044
100456000200b3f3
00048e1e00007efc
00048f180000852b
10048f000022b454
000490030003fff6
0004911200002795
000492100003cb42
000493010000000a
0004940e00038a2a
000495040003ffd0
0004960700006eda
0004970b0003d454
0004981400007fff
000499050000fb3c
00049a1600001a55
00049b0200000008
00049c000003fff6
00049d0d0003ee69
00049e13000017ac
00049f1700007aef
0004a01500001537
0004a1090000014c
0004a20f0003ff42
0004a3060000eff4
0004a41a03e803d7
0004a50a0000023f
0004a60c000387af
0004a7190003fc29
0004a81100000d29
0004a9080003ffea
0004aa1f0003c67c
1004b7000016bd04
1004df00002add01
1004fe00001ed140
10050b0000182114
10051600001d4050
100533000008d4c4
10055e0000134110
10057600002db005
10057d00003a2045
1005a600000ab1c4
1005b8000027b711
1005be000003d4c0
1005c50000154404
1005d600000745d0
1005ee000039bc45
1006130000392551
1006360000274311
10064e00000dd700
10065400003c2d45
10066d0000374d41
10067600002b4101
100696000221d444
0006ca1e00025723
0006cb0200000008
1006cb0000385c0d
0006cc010000000a
0006cd160003f783
0006ce0c000052d0
0006cf040003ffd0
1006cf00003bc701
0006d0130003f3ce
0006d11400008238
0006d20b0000630c
0006d3030003fff6
1006d3000043ad35
0006d41000000967
0006d5000003fff6
0006d6120003dae9
0006d7080003ffea
1006d70000065fc0
0006d8060000eff4
0006d91100001bb1
0006da0e000042c1
0006db1700007aef
1006db0000453105
0006dc190003fc29
0006dd1a0e6c03d7
0006de0a0000023f
0006df150003f265
1006df000025574c
0006e00d000062b0
0006e1180000852b
0006e2090000014c
0006e30f0000015a
0006e40700006eda
0006e5050000fb3c
0006e61f00034b3a
1006e600004b1f71
1006ea000026ec4c
1006f20000501d71
1006f6000041c035
1006fe000048ac7d
100702000036330d
10070a000032c174
10070e0000295f40
100716000038c00d
10071a000044cd05
100722000019a030
100726000039af31
10072e0000191c30
10073200020ee4c4
0007f01e0000e035
0007f1160003ec04
1007f10000233ffc
0007f2000003fff6
0007f30e00001c2b
0007f4030003fff6
0007f51700007aef
0007f6040003ffd0
0007f7150003e6e6
0007f80700006eda
0007f90f0003fd12
0007fa180000852b
1007fa0000323df4
0007fb1100002a1b
0007fc0b000073b1
0007fd130003e80c
0007fe120003cbd7
0007ff090000014c
0008000c000036a2
0008010d000073c4
0008020a0000023f
0008031a0a7403d7
000804060000eff4
0008050200000008
0008061400007fe2
000807080003ffea
000808050000fb3c
000809010000000a
00080a190003fc29
00080c1000000a0f
00080d1f00007877
100819000017cf03
100825000053ec44
10083100002c30c0
100857000026eccc
100870000006a3c3
100891000049ec4c
1008a200004bc370
1008ab000248574c
0008de1e0003699d
0008df1a0c3803d7
1008df00003dd140
0008e0000003fff6
0008e1010000000a
0008e20700006eda
0008e3030003fff6
1008e30000000fff
0008e41400007ffe
0008e5190003fc29
0008e60c00038019
0008e71200001d1e
0008e80f0003fe1c
0008e90e000388dc
0008ea050000fb3c
0008eb100003f5bf
0008ec040003ffd0
0008ed110003ed24
0008ee090000014c
0008ef0200000008
0008f0080003ffea
1008f000001bbcfc
0008f213000004e6
0008f316000004be
0008f4060000eff4
0008f50b0003fb17
0008f6150003ffa0
0008f70d00000054
0008f8180000852b
0008f90a0000023f
0008fa1700007aef
0008fc1f0000e60f
1008fd0000234df0
10092500002e4c00
1009440000246dc0
10095d000022d4c0
100985000205b3f3
f000000000000000
