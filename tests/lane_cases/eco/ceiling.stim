2000010000000004
0000091e0000313c
10000a0000281c3c
00000b080003ffea
00000c190003eccd
00000d120003edd1
10000f00000330ff
000010060000eff4
100014000026133c
0000150c00007fb5
00001618000087cb
000019110000217d
100019000040330d
00001b100003f0b3
00001c1a00001333
10001d00001c30fc
00001e130003f6b4
000022160003f812
1000220000191ffc
0000240d000011de
000026170000786f
10002700004e307d
000029090000014c
00002c0400000030
10002c00001d30cc
10003000002fad30
0000320200000008
000033050000fb3c
0000350b00000945
10003500002230c0
0000360a0000023f
000037030003fff6
0000380f0003ff8e
10003900002130f0
00003b000003fff6
00003d150003edd4
10003d000054c441
00003f0700006eda
0000410e000075cc
10004100000757c3
000042010000000a
0000431400008016
10004600002d1c30
0000481f0000750b
10004b000027130c
10004f0000001fff
100053000049ed01
10005700000430cf
10005c00000c55c3
10006100021a3fcc
0001531e00032276
000154050000fb3c
1001540000281c3c
0001550700006eda
000156150003edd4
0001570e000075cc
000158030003fff6
10015800000330ff
0001590400000030
00015a1400008016
00015b0a0000023f
00015c1a00041333
10015c000026133c
00015d0d000011de
00015e170000786f
00015f130003f6b4
0001600200000008
000161100003f0b3
100161000040330d
00016218000087cb
000163110000217d
0001640c00007fb5
000165010000000a
000166190003eccd
10016600001c30fc
000167090000014c
000168080003ffea
000169120003edd1
00016a000003fff6
00016b0b00000945
10016b0000191ffc
00016c060000eff4
00016d160003f812
00016e0f0003ff8e
00016f1f00012b25
10016f00004e307d
10017400001d30cc
10017900002fad30
10017d00002230c0
10018100002130f0
100186000054c441
10018b00000757c3
10018f00002d1c30
100194000027130c
1001990000001fff
10019e000049ed01
1001a300000430cf
1001a700000c55c3
1001ac00021a3fcc
00027a1e00026c3f
00027b090000014c
10027b0000281c3c
00027e0700006eda
00027f0400000030
10027f00000330ff
000280120003edd1
0002810b00000945
0002820d000011de
100283000026133c
000285010000000a
000286000003fff6
0002871a00081333
100287000040330d
0002890c00007fb5
00028a190003eccd
10028b00001c30fc
00028c0e000075cc
00028d060000eff4
00028e160003f812
1002900000191ffc
000291080003ffea
0002930f0003ff8e
000294170000786f
10029400004e307d
0002951400008016
000296050000fb3c
0002970a0000023f
000298030003fff6
000299130003f6b4
10029900001d30cc
00029a150003edd4
00029b0200000008
00029c18000087cb
00029e100003f0b3
10029e00002fad30
00029f110000217d
0002a01f00019fc5
1002a300002230c0
1002a700002130f0
1002ac000054c441
1002b100000757c3
1002b500002d1c30
1002b9000027130c
1002bd0000001fff
1002c2000049ed01
1002c600000430cf
1002ca00000c55c3
1002cf00021a3fcc
0003ab1e0002c3b1
1003ac0000281c3c
0003ae090000014c
1003b100000330ff
0003b2080003ffea
0003b31a000c1333
0003b5100003f0b3
1003b6000026133c
0003b80c00007fb5
0003ba000003fff6
0003bb0200000008
1003bb000040330d
0003bc120003edd1
0003be060000eff4
1003c000001c30fc
0003c1160003f812
0003c3190003eccd
0003c4170000786f
0003c5130003f6b4
1003c50000191ffc
0003c9030003fff6
1003c900004e307d
0003cb0d000011de
1003ce00001d30cc
0003cf0f0003ff8e
0003d00e000075cc
0003d10400000030
0003d2050000fb3c
0003d3010000000a
1003d300002fad30
0003d41400008016
0003d80700006eda
1003d800002230c0
0003db150003edd4
0003dc18000087cb
1003dd00002130f0
0003de0a0000023f
0003e00b00000945
1003e2000054c441
0003e3110000217d
0003e41f0001a842
1003e700000757c3
1003eb00002d1c30
1003ef000027130c
1003f30000001fff
1003f8000049ed01
1003fd00000430cf
10040200000c55c3
10040600021a3fcc
0004ef1e000378a7
1004f00000281c3c
0004f4170000786f
1004f400000330ff
0004f60200000008
0004f9080003ffea
1004f9000026133c
0004fc1a00581333
0004fd160003f812
1004fd000040330d
0004fe18000087cb
000500150003edd4
0005010d000011de
10050200001c30fc
0005030e000075cc
000505190003eccd
000506050000fb3c
1005070000191ffc
0005080400000030
000509110000217d
00050a130003f6b4
00050c060000eff4
10050c00004e307d
00050e0a0000023f
10051000001d30cc
0005120c00007fb5
0005140f0003ff8e
10051500002fad30
000516000003fff6
10051900002230c0
00051a030003fff6
00051b090000014c
00051d1400008016
10051d00002130f0
00051e100003f0b3
100521000054c441
10052600000757c3
0005280b00000945
10052b00002d1c30
00052c010000000a
00052e0700006eda
10052f000027130c
000530120003edd1
0005311f000088e7
1005340000001fff
100539000049ed01
10053d00000430cf
10054200000c55c3
10054600021a3fcc
00063c1e0001b582
10063d0000281c3c
10064200000330ff
100646000026133c
000648190003eccd
00064a100003f0b3
00064b0400000030
10064b000040330d
00064c0d000011de
00064e120003edd1
00064f060000eff4
10065000001c30fc
000651090000014c
000652000003fff6
0006530e000075cc
0006540200000008
1006550000191ffc
0006560b00000945
0006571a005c1333
000659080003ffea
10065a00004e307d
00065c170000786f
00065f150003edd4
10065f00001d30cc
000660110000217d
000661160003f812
00066218000087cb
10066300002fad30
0006650700006eda
000666010000000a
000668050000fb3c
10066800002230c0
0006690c00007fb5
10066c00002130f0
00066f1400008016
000670130003f6b4
100671000054c441
000672030003fff6
0006740a0000023f
0006750f0003ff8e
0006761f0000bf0a
10067600000757c3
10067b00002d1c30
100680000027130c
1006850000001fff
10068a000049ed01
10068e00000430cf
10069200000c55c3
10069600021a3fcc
0007811e00006987
1007820000281c3c
00078418000087cb
0007850f0003ff8e
10078600000330ff
000788170000786f
0007890b00000945
10078a000026133c
00078d090000014c
00078f060000eff4
10078f000040330d
000790110000217d
000791130003f6b4
0007921a00601333
10079300001c30fc
000796050000fb3c
000797100003f0b3
1007980000191ffc
00079d0200000008
10079d00004e307d
0007a2190003eccd
1007a200001d30cc
0007a3080003ffea
0007a60d000011de
0007a7000003fff6
1007a700002fad30
0007aa150003edd4
0007ab0e000075cc
1007ab00002230c0
0007ac010000000a
0007af120003edd1
1007b000002130f0
0007b10700006eda
1007b5000054c441
0007b90a0000023f
1007ba00000757c3
0007bb030003fff6
0007bc0c00007fb5
0007bd160003f812
0007be0400000030
1007bf00002d1c30
0007c01400008016
0007c21f000369b1
1007c3000027130c
1007c70000001fff
1007cb000049ed01
1007d000000430cf
1007d500000c55c3
1007da00021a3fcc
0008cd1e0003c1ad
0008ce0200000008
1008ce0000281c3c
0008cf1400008016
0008d0170000786f
0008d10f0003ff8e
0008d20700006eda
0008d3120003edd1
1008d300000330ff
0008d4160003f812
0008d5150003edd4
1008d7000026133c
0008d8110000217d
0008da090000014c
0008db030003fff6
0008dc0400000030
1008dc000040330d
0008dd0e000075cc
0008df18000087cb
0008e0000003fff6
1008e000001c30fc
0008e10b00000945
0008e4060000eff4
0008e50a0000023f
1008e50000191ffc
0008e6080003ffea
0008e8130003f6b4
0008e90d000011de
1008ea00004e307d
0008ec190003eccd
0008ed050000fb3c
1008ef00001d30cc
0008f3010000000a
1008f300002fad30
0008f51a00641333
0008f60c00007fb5
0008f7100003f0b3
1008f700002230c0
0008f91f000204e3
1008fc00002130f0
100900000054c441
10090400000757c3
10090800002d1c30
10090d000027130c
1009110000001fff
100915000049ed01
10091900000430cf
10091e00000c55c3
10092300021a3fcc
000a041e000039f3
000a05030003fff6
100a050000281c3c
000a070400000030
000a08190003eccd
100a0900000330ff
000a0c1400008016
100a0d000026133c
000a110f0003ff8e
000a12150003edd4
100a12000040330d
100a1600001c30fc
000a17170000786f
000a1a100003f0b3
000a1b130003f6b4
100a1b0000191ffc
000a1c050000fb3c
100a2000004e307d
000a250700006eda
100a2500001d30cc
000a2618000087cb
000a270c00007fb5
000a280e000075cc
000a2a0d000011de
100a2a00002fad30
000a2c120003edd1
100a2f00002230c0
000a32060000eff4
000a330200000008
100a3400002130f0
000a35010000000a
000a36110000217d
000a390a0000023f
100a39000054c441
000a3a080003ffea
000a3b1a0ffc1333
000a3c160003f812
000a3d090000014c
000a3e0b00000945
100a3e00000757c3
000a3f000003fff6
000a401f0000978c
100a4200002d1c30
100a46000027130c
100a4b0000001fff
100a4f000049ed01
100a5400000430cf
100a5800000c55c3
100a5c00021a3fcc
000b4b1e0001d96b
000b4c120003ec72
100b4c00000c9f3c
000b500e00000abf
000b511a0ffc1333
100b51000014b030
000b52110003f582
000b530400000000
000b560a0000023f
100b56000010b00c
000b57170000786f
000b5a050000fb3c
000b5b1400008295
100b5b0000104c0c
000b5c010000000a
000b600700006eda
100b60000028b03d
000b620200000008
000b63150003f9be
000b640d000076a8
100b6400000fb03c
000b680c00000cee
000b690b000080a3
100b690000002ffc
000b6c18000087cb
000b6d130003fed0
000b6e060000eff4
100b6e000002bcfc
000b6f090000014c
000b70080003ffea
000b7116000003fc
100b7300002db031
000b740f0003fca4
000b751000001e0c
100b7700000d233c
000b7a190003eccd
000b7b030003fff6
100b7b000027230d
000b7c000003fff6
000b7d1f00026315
100b7f0000349c7d
100b830000164400
100b880000142c30
100b8d000033934d
100b9200000e230c
100b970000054ff0
100b9b0000066fc0
100ba0000032937d
100ba500000f2c3c
100baa0000399c71
100baf0000259f3d
100bb3000015b000
100bb7000236b44d
000cb81e0000a49b
100cb900000c9f3c
000cbb170000786f
100cbe000014b030
000cc00d000076a8
000cc2000003fff6
100cc2000010b00c
000cc318000087cb
000cc40a0000023f
000cc51000001e0c
100cc70000104c0c
100ccc000028b03d
000cd00400000000
100cd000000fb03c
000cd4130003fed0
100cd40000002ffc
000cd50200000008
000cd7030003fff6
100cd8000002bcfc
000cda090000014c
000cdb0f0003fca4
000cdc150003f9be
100cdc00002db031
000cde190003eccd
000cdf110003f582
100ce000000d233c
000ce216000003fc
100ce4000027230d
000ce5060000eff4
000ce71400008295
100ce80000349c7d
100ced0000164400
000cee0e00000abf
000cf0080003ffea
100cf10000142c30
000cf20c00000cee
000cf40b000080a3
000cf5010000000a
100cf5000033934d
000cf60700006eda
000cf91a0ff81333
100cfa00000e230c
000cfb050000fb3c
000cfd120003ec72
000cfe1f00002dac
100cff0000054ff0
100d030000066fc0
100d07000032937d
100d0b00000f2c3c
100d0f0000399c71
100d130000259f3d
100d18000015b000
100d1d000236b44d
000e391e0003fa40
000e3a010000000a
100e3a00000c9f3c
000e3b1a07d01333
000e3c110003f582
000e3d0400000000
000e3e000003fff6
000e3f16000003fc
100e3f000014b030
000e400e00000abf
000e41060000eff4
000e421000001e0c
000e43080003ffea
000e44120003ec72
100e44000010b00c
000e45130003fed0
000e460a0000023f
000e47150003f9be
000e480f0003fca4
100e480000104c0c
000e49050000fb3c
000e4a0c00000cee
000e4b030003fff6
000e4c090000014c
000e4d190003eccd
100e4d000028b03d
000e4e18000087cb
000e4f0700006eda
000e500d000076a8
000e510b000080a3
000e521400008295
100e5200000fb03c
000e530200000008
000e54170000786f
000e551f00035eef
100e570000002ffc
100e5b000002bcfc
100e5f00002db031
100e6300000d233c
100e68000027230d
100e6c0000349c7d
100e700000164400
100e740000142c30
100e78000033934d
100e7d00000e230c
100e810000054ff0
100e860000066fc0
100e8a000032937d
100e8e00000f2c3c
100e930000399c71
100e970000259f3d
100e9b000015b000
100ea0000236b44d
000f901e0002de3b
000f910c00000cee
100f9100000c9f3c
000f93120003ec72
000f95010000000a
100f95000014b030
000f97030003fff6
000f99190003eccd
000f9a1400008295
100f9a000010b00c
000f9b16000003fc
000f9c0d000076a8
000f9d0200000008
000f9e080003ffea
100f9e0000104c0c
000f9f130003fed0
000fa01000001e0c
100fa2000028b03d
000fa318000087cb
000fa4060000eff4
000fa5170000786f
000fa6090000014c
100fa600000fb03c
000fa9110003f582
000faa0b000080a3
100faa0000002ffc
000fab0400000000
000fae0e00000abf
100faf000002bcfc
000fb1000003fff6
000fb3150003f9be
000fb40f0003fca4
100fb400002db031
000fb6050000fb3c
000fb70a0000023f
000fb91a00181333
100fb900000d233c
000fba0700006eda
000fbb1f000156e9
100fbd000027230d
100fc20000349c7d
100fc60000164400
100fcb0000142c30
100fd0000033934d
100fd500000e230c
100fda0000054ff0
100fdf0000066fc0
100fe4000032937d
100fe900000f2c3c
100fee0000399c71
100ff30000259f3d
100ff8000015b000
100ffd000236b44d
0010f61e00007285
0010f7000003fff6
1010f700000c9f3c
0010f91a00041333
0010fa16000003fc
0010fc0d000076a8
1010fc000014b030
0010fe190003eccd
101100000010b00c
001104110003f582
1011050000104c0c
0011080a0000023f
0011090b000080a3
101109000028b03d
00110a130003fed0
10110d00000fb03c
00110f010000000a
001111120003ec72
1011120000002ffc
001114060000eff4
0011160e00000abf
101117000002bcfc
0011180f0003fca4
00111c170000786f
10111c00002db031
00111d0200000008
00111f18000087cb
001120030003fff6
10112100000d233c
0011241400008295
101125000027230d
0011270c00000cee
00112a050000fb3c
10112a0000349c7d
00112b0400000000
00112d0700006eda
00112f150003f9be
10112f0000164400
001134090000014c
1011340000142c30
0011361000001e0c
001137080003ffea
101138000033934d
0011391f00006c09
10113d00000e230c
1011410000054ff0
1011450000066fc0
10114a000032937d
10114f00000f2c3c
1011540000399c71
1011590000259f3d
10115e000015b000
101162000236b44d
0012741e00027bbb
10127500000c9f3c
0012770a0000023f
001278150003f9be
101279000014b030
00127b120003ec72
00127e0d000076a8
10127e000010b00c
00127f060000eff4
0012801400008295
001281190003eccd
1012820000104c0c
0012830400000000
001284030003fff6
001285050000fb3c
001286170000786f
00128716000003fc
101287000028b03d
001288090000014c
0012890c00000cee
10128b00000fb03c
00128d110003f582
00128e000003fff6
00128f0700006eda
10128f0000002ffc
0012900200000008
001291010000000a
001292080003ffea
0012930b000080a3
0012940e00000abf
101294000002bcfc
0012971000001e0c
10129900002db031
00129a18000087cb
00129b1a00081333
00129d130003fed0
00129e0f0003fca4
10129e00000d233c
00129f1f00001d22
1012a3000027230d
1012a70000349c7d
1012ac0000164400
1012b10000142c30
1012b6000033934d
1012ba00000e230c
1012be0000054ff0
1012c30000066fc0
1012c8000032937d
1012cc00000f2c3c
1012d00000399c71
1012d40000259f3d
1012d8000015b000
1012dd000236b44d
0013da1e0000a289
0013db0a0000023f
1013db00000c9f3c
0013dc090000014c
0013dd0d000076a8
0013df0200000008
1013df000014b030
0013e016000003fc
0013e1170000786f
0013e2110003f582
0013e3130003fed0
1013e3000010b00c
0013e40400000000
0013e5150003f9be
0013e6050000fb3c
0013e818000087cb
1013e80000104c0c
0013ea030003fff6
0013eb060000eff4
0013ec000003fff6
1013ec000028b03d
0013ed0e00000abf
0013ee1000001e0c
0013ef0f0003fca4
0013f01400008295
0013f1120003ec72
1013f100000fb03c
0013f2190003eccd
0013f30700006eda
0013f41a000c1333
0013f50c00000cee
1013f60000002ffc
0013f7010000000a
0013f80b000080a3
0013f9080003ffea
0013fa1f00006848
1013fa000002bcfc
1013ff00002db031
10140300000d233c
101407000027230d
10140c0000349c7d
1014110000164400
1014150000142c30
101419000033934d
10141d00000e230c
1014220000054ff0
1014260000066fc0
10142a000032937d
10142e00000f2c3c
1014320000399c71
1014370000259f3d
10143c000015b000
101441000236b44d
0015351e0001eab1
001536010000000a
10153600000c9f3c
10153a000014b030
00153b190003eccd
00153c050000fb3c
00153e120003ec72
00153f130003fed0
10153f000010b00c
00154416000003fc
1015440000104c0c
001545060000eff4
0015460400000000
0015470200000008
0015480f0003fca4
101548000028b03d
00154c18000087cb
10154d00000fb03c
001550000003fff6
1015510000002ffc
0015540d000076a8
001555090000014c
101555000002bcfc
0015581000001e0c
10155a00002db031
00155b1a00001333
00155d0e00000abf
00155e0a0000023f
10155f00000d233c
0015600b000080a3
0015610700006eda
001562110003f582
101563000027230d
0015640c00000cee
1015670000349c7d
0015681400008295
10156c0000164400
00156d150003f9be
001570170000786f
1015700000142c30
101574000033934d
001579080003ffea
10157900000e230c
00157a030003fff6
00157b1f0000ea32
10157e0000054ff0
1015830000066fc0
101588000032937d
10158d00000f2c3c
1015920000399c71
1015960000259f3d
10159a000015b000
10159f000236b44d
0016b61e0000e1c5
0016b7160003faf4
1016b700000745c3
0016b8090000014c
0016b90e00003fb2
0016ba120003dffe
0016bb110000115e
1016bc00001d40c0
0016be060000eff4
0016bf0b000067a0
0016c01400008042
1016c1000029b000
0016c3180000852b
0016c41700007aef
0016c5130003f849
1016c50000264330
0016c6080003ffea
0016c81000000ea4
0016c90200000008
0016ca030003fff6
1016ca00000d4333
0016cb0f00000187
0016cc010000000a
0016ce0a0000023f
0016cf0700006eda
1016cf0000274300
0016d00c00004b5c
0016d1000003fff6
0016d21a000003d7
0016d3190003fc29
1016d3000025bf30
0016d4040003ffb0
0016d50d000064b0
0016d6050000fb3c
0016d7150003f5d6
0016d81f00002169
1016d800002a4400
1016dc0000002ff3
1016e000000e4303
1016e4000021dcc4
1016e9000010b003
1016ed000028b030
1016f20000182107
1016f700021cdcc0
0017a71e0000d685
0017a81a002403d7
1017a800000745c3
0017a9010000000a
0017aa150003f5d6
0017ab030003fff6
0017ac1400008042
0017ad180000852b
1017ad00001d40c0
0017ae1000000ea4
0017af040003ffb0
0017b0090000014c
1017b1000029b000
0017b20e00003fb2
0017b3130003f849
0017b4080003ffea
0017b5000003fff6
1017b50000264330
0017b6120003dffe
0017b7050000fb3c
0017b81700007aef
0017b90700006eda
0017ba190003fc29
1017ba00000d4333
0017bb0200000008
0017bc0f00000187
0017bd0a0000023f
0017be0c00004b5c
1017be0000274300
0017bf110000115e
0017c00b000067a0
0017c1160003faf4
0017c20d000064b0
0017c3060000eff4
1017c3000025bf30
0017c41f000389c3
1017c700002a4400
1017cb0000002ff3
1017cf00000e4303
1017d4000021dcc4
1017d8000010b003
1017dc000028b030
1017e10000182107
1017e600021cdcc0
0018931e0002497b
10189400000745c3
001895040003ffb0
0018970a0000023f
10189900001d40c0
00189b150003f5d6
00189d0700006eda
10189d000029b000
00189e080003ffea
00189f0d000064b0
0018a20b000067a0
1018a20000264330
0018a41400008042
0018a6000003fff6
1018a700000d4333
0018a8180000852b
0018aa030003fff6
0018ab090000014c
0018ac0e00003fb2
1018ac0000274300
0018ad050000fb3c
0018ae1a003003d7
0018af1700007aef
1018b0000025bf30
0018b1010000000a
1018b400002a4400
0018b90c00004b5c
1018b90000002ff3
0018bb0f00000187
1018be00000e4303
0018c1060000eff4
0018c2190003fc29
0018c31000000ea4
1018c3000021dcc4
0018c5130003f849
0018c60200000008
0018c7120003dffe
1018c8000010b003
0018c9160003faf4
0018cb110000115e
0018cc1f0001b9f7
1018cd000028b030
1018d10000182107
1018d600021cdcc0
00199b1e00031d22
10199c0000281c3c
1019a000000330ff
1019a4000026133c
0019a5000003fff6
0019a6010000000a
0019a70200000008
0019a8030003fff6
1019a8000040330d
0019a90400000030
0019aa050000fb3c
0019ab060000eff4
0019ac0700006eda
1019ac00001c30fc
0019ad080003ffea
1019b00000191ffc
1019b400004e307d
1019b800001d30cc
1019bc00002fad30
0019c0090000014c
1019c000002230c0
0019c10a0000023f
0019c20b00000945
0019c30c00007fb5
0019c40d000011de
1019c400002130f0
0019c50e000075cc
0019c60f0003ff8e
0019c7100003f0b3
0019c8110000217d
1019c8000054c441
0019c9120003edd1
0019ca130003f6b4
0019cb1400008016
0019cc150003edd4
1019cc00000757c3
0019cd160003f812
0019ce170000786f
0019cf18000087cb
0019d0190003eccd
1019d000002d1c30
0019d11a00081333
0019d21f00025fca
1019d4000027130c
1019d80000001fff
1019dc000049ed01
1019e000000430cf
1019e400000c55c3
1019e800021a3fcc
201add0000000003
001ae01e000008f9
101ae10000281c3c
101ae500000330ff
101ae9000026133c
001aea000003fff6
001aeb010000000a
001aec0200000008
001aed030003fff6
101aed000040330d
001aee0400000030
001aef050000fb3c
001af0060000eff4
001af10700006eda
101af100001c30fc
001af2080003ffea
101af50000191ffc
101af900004e307d
101afd00001d30cc
101b0100002fad30
001b05090000014c
101b0500002230c0
001b060a0000023f
001b070b00000945
001b080c00007fb5
001b090d000011de
101b0900002130f0
001b0a0e000075cc
001b0b0f0003ff8e
001b0c100003f0b3
001b0d110000217d
101b0d000054c441
001b0e120003edd1
001b0f130003f6b4
001b101400008016
001b11150003edd4
101b1100000757c3
001b12160003f812
001b13170000786f
001b1418000087cb
001b15190003eccd
101b1500002d1c30
001b161a00001333
001b171f00027460
101b19000027130c
101b1d0000001fff
101b21000049ed01
101b2500000430cf
101b2900000c55c3
101b2d00021a3fcc
001c221e0000988b
101c230000281c3c
101c2700000330ff
101c2b000026133c
001c2c000003fff6
001c2d010000000a
001c2e0200000008
001c2f030003fff6
101c2f000040330d
001c300400000030
001c31050000fb3c
001c32060000eff4
001c330700006eda
101c3300001c30fc
001c34080003ffea
101c370000191ffc
101c3b00004e307d
101c3f00001d30cc
101c4300002fad30
001c47090000014c
101c4700002230c0
001c480a0000023f
001c490b00000945
001c4a0c00007fb5
001c4b0d000011de
101c4b00002130f0
001c4c0e000075cc
001c4d0f0003ff8e
001c4e100003f0b3
001c4f110000217d
101c4f000054c441
001c50120003edd1
001c51130003f6b4
001c521400008016
001c53150003edd4
101c5300000757c3
001c54160003f812
001c55170000786f
001c5618000087cb
001c57190003eccd
101c5700002d1c30
001c581a000c1333
001c591f0002fc44
101c5b000027130c
101c5f0000001fff
101c63000049ed01
101c6700000430cf
101c6b00000c55c3
101c6f00021a3fcc
201c9a0000000002
001c9c1e000263d3
101c9d0000281c3c
101ca100000330ff
101ca5000026133c
001ca6000003fff6
001ca7010000000a
001ca80200000008
001ca9030003fff6
101ca9000040330d
001caa0400000030
001cab050000fb3c
001cac060000eff4
001cad0700006eda
101cad00001c30fc
001cae080003ffea
101cb10000191ffc
101cb500004e307d
101cb900001d30cc
101cbd00002fad30
001cc1090000014c
101cc100002230c0
001cc20a0000023f
001cc30b00000945
001cc40c00007fb5
001cc50d000011de
101cc500002130f0
001cc60e000075cc
001cc70f0003ff8e
001cc8100003f0b3
001cc9110000217d
101cc9000054c441
001cca120003edd1
001ccb130003f6b4
001ccc1400008016
001ccd150003edd4
101ccd00000757c3
001cce160003f812
001ccf170000786f
001cd018000087cb
001cd1190003eccd
101cd100002d1c30
001cd21a005c1333
001cd31f0001f3af
101cd5000027130c
101cd90000001fff
101cdd000049ed01
101ce100000430cf
101ce500000c55c3
101ce900021a3fcc
f000000000000000
