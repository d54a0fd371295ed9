000000022b00838d
0000000000000000
0000000000000040
00000001000007d0
000000022600f02e
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
0000000000000020
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
000000000000ffbd
0000000000000000
0000000000000000
0000000100000000
000000022010b0b4
0000000000000000
0000000000000000
0000000040000000
00000000376dfecd
000000000000ffdc
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
000000000000ffaa
0000000000000000
0000000000000000
0000000100000000
000000022220d03a
0000000000000000
0000000000000000
0000000040000000
00000000376dff1f
000000000000ffe0
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
000000000000fff5
0000000000000000
0000000000000000
0000000100000000
00000002263050df
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
0000000000000003
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d047c
000000000000ffdd
0000000000000000
0000000000000000
0000000100000000
000000022840d01a
0000000000000000
0000000000000000
0000000040000000
00000000376df858
000000000000ffce
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
00000000000000ec
0000000000000000
0000000000000000
0000000100000000
000000022c50f0ab
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
000000000000ff63
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
000000000000002d
0000000000000000
0000000000000000
0000000100000000
000000022a60d09c
0000000000000000
0000000000000000
0000000040000000
00000000376d0955
000000000000fff9
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
000000000000008a
0000000000000000
0000000000000000
0000000100000000
000000022e7090ba
0000000000000000
0000000000000000
0000000040000000
00000000376dfb48
000000000000ffc3
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376df9ab
0000000000000226
0000000000000000
0000000000000000
0000000100000000
000000021d62ec81
00000000da783700
000000007bdc6f80
00000000137fa05a
000000007e2be925
00000000408c0000
000000005c5c0000
0000000029ec0000
0000000022cbfef3
000000006dec0000
00000000b75b0064
0000000042884980
000000013e087c54
0000000218c3ecc3
00000000c6c7f504
00000000acbfdcb5
00000000df3c820b
000000001b545b35
00000000f3680000
00000000a4e80000
00000000c2600000
00000000945fff10
000000005e280000
0000000026071064
00000000c26c1c08
00000001234824f7
0000000217924cc3
00000000a9402e38
0000000012801354
000000009e702fd0
0000000007386bca
0000000071f40000
000000008be40000
00000000ce580000
0000000060c000e8
000000007d400000
0000000026eb2064
0000000005781fb3
00000001956c3218
000000021375ecb0
00000000be2ff970
000000008a43e549
00000000e3bf6dd8
000000004787760d
00000000b5d80000
0000000078900000
00000000e3080000
000000007cc7ff18
000000000a340000
0000000071473064
00000000c06be892
00000001f9c01b81
000000021bcaac30
000000006cd00295
00000000fd1431ed
00000000708410f0
000000000c73757e
00000000dfc80000
000000004ebc0000
000000003f200000
00000000335fffba
00000000a77c0000
00000000f3eb4064
00000000e7a7f69a
0000000110d831fe
0000000213ae0cd0
00000000c8037c3b
0000000077c45cdf
0000000011707063
00000000f9746f5c
00000000123c0000
0000000000400000
000000006e800000
00000000d1b7fefc
00000000f6a00000
00000000079f5064
00000000bbdf3bd1
000000015240a135
0000000210b02c41
0000000064b08aa5
00000000604799ec
000000001653ce29
00000000281813fe
00000000b6180000
00000000aec40000
00000000ebb80000
00000000c7700064
0000000085d00000
00000000fe8b6064
00000000c5b7ede8
00000001af40ac2b
0000000211712cd0
00000000ecef7411
00000000dc848b81
0000000095801fc3
00000000c85fbabb
00000000eb7c0000
0000000036240000
0000000029cc0000
00000000fcac010e
0000000067500000
0000000075f77064
00000000c2fc291d
00000001c468c597
000000021150ac30
00000000827089c0
000000008617bf91
0000000071ebebe2
0000000083e41b7c
0000000084300000
00000000fde80000
00000000e5c00000
000000006f43fede
0000000082d00000
000000005b1b8064
0000000008081373
0000000149f89813
000000021f100c50
00000000b9704bb5
00000000097bcf6f
000000001ec7fb30
0000000021c42830
00000000a52c0000
000000007fe00000
00000000025c0000
0000000063b7feff
000000000d840000
000000006d4b9064
00000000ab2015f2
0000000134e459f2
0000000212868cd0
00000000c3ec2952
00000000344bf7ea
00000000d71bd1f2
0000000062876db2
000000004f880000
0000000054d40000
000000005a000000
0000000066900050
00000000a2e80000
00000000fca7a064
000000009307cddc
000000015c042a1b
0000000214d74c70
00000000090be19e
00000000e083eaf3
000000003fd766e9
00000000268c7394
00000000c21c0000
00000000d0600000
000000007ffc0000
00000000dcb800f4
000000004af00000
00000000e5afb064
00000000b39fcb64
0000000189fc24f7
00000002105d4c70
0000000055eb8f7c
00000000d8bc3be1
00000000d0682f2d
00000000bc6c76de
00000000f7540000
000000006e840000
00000000782c0000
0000000044300061
0000000085640000
00000000b623c064
0000000000cf8171
00000001ef487f74
000000021bfaac30
0000000063a44c00
0000000094d7e0b5
000000008aa3bd70
0000000006448f24
0000000015ec0000
00000000a9cc0000
000000008b300000
00000000a3300072
00000000549c0000
00000000d8bfd064
00000000e4f844b7
00000001aec45230
0000000211af4cf0
0000000051a8269d
000000009417beac
0000000084401b7c
000000006d041155
00000000b1180000
0000000090180000
000000009a040000
000000002e5fffe8
00000000b4f00000
0000000069e3e064
0000000077401341
000000013f2c4be2
0000000218b0ac10
0000000050cc45ef
00000000eb97eb0f
000000007007d09b
00000000ae4776d1
00000000d6d80000
000000006be80000
000000003a8c0000
00000000b4980077
000000003a280000
000000004603f064
0000000057f7ad4c
0000000117744900
000000022800d07d
0000000000000000
0000000000000000
0000000040000000
00000000376d0526
000000000000fff0
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
000000000000feb3
0000000000000000
0000000000000000
0000000100000000
0000000220105016
0000000000000000
0000000000000000
0000000040000000
00000000376d0168
000000000000fe8d
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
000000000000fe00
0000000000000000
0000000000000000
0000000100000000
000000022420303c
0000000000000000
0000000000000000
0000000040000000
00000000376d0388
000000000000fe09
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
000000000000ffc0
0000000000000000
0000000000000000
0000000100000000
00000002223030ca
0000000000000000
0000000000000000
0000000040000000
00000000376dffd7
000000000000ffc0
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0430
000000000000f800
0000000000000000
0000000000000000
0000000100000000
000000022440108c
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
0000000000000031
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
0000000000000021
0000000000000000
0000000000000000
0000000100000000
000000022850b08e
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
000000000000ffb3
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
000000000000ffdf
0000000000000000
0000000000000000
0000000100000000
000000022060d0b6
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
000000000000069d
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
00000000000008d5
0000000000000000
0000000000000000
0000000100000000
000000022870b0aa
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
000000000000ff50
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
0000000000000040
0000000000000000
0000000000000000
0000000100000000
000000021d4f4c81
000000004b904a60
00000000796f78fe
000000008c7ba12f
00000000269be527
00000000b2380000
0000000033d00000
000000008fc80000
000000006c3fff3a
0000000038200000
000000006b270064
000000004f3b8c64
000000014a289a23
00000002196f8c70
00000000912ffd2f
000000004520034a
000000004373b5d2
00000000e32ba41f
000000007de00000
0000000016700000
0000000072a40000
00000000613fff14
00000000bcfc0000
00000000e1d31064
0000000062b403ed
000000015b00045b
000000021cba4cd0
000000004c2c0467
00000000915ff7c3
00000000ffb7e034
00000000d547b6ad
0000000072cc0000
00000000ae0c0000
000000000bdc0000
00000000a1980014
0000000062bc0000
0000000014672064
00000000c707fb6e
000000015e700953
0000000219c46cc3
000000003fc40231
00000000a2943045
000000000fd374f0
00000000afb4419b
000000006fb00000
000000009ba80000
0000000010a00000
00000000d6c400a4
0000000052780000
000000009a7f3064
00000000ea183590
00000001f9a43051
0000000215e96cf0
00000000058c0745
0000000067cff536
00000000b503c87e
00000000656f9f50
00000000978c0000
0000000000340000
0000000009500000
000000003058005d
00000000416c0000
0000000026d34064
000000008b6bf5d4
000000015ef80d00
000000021c042c81
000000005a240680
0000000049a07f00
0000000030403d4f
000000005dc3fbea
00000000f8240000
00000000f3100000
0000000084700000
00000000348fffc3
000000006c300000
00000000ad835064
000000007743c2f7
00000001c76c7f2a
00000002197c2c41
000000009d440fa6
000000002e77a3b1
0000000072b7c655
000000003033edb1
000000002a100000
0000000047380000
00000000b5580000
00000000ae5800f4
0000000094fc0000
0000000026676064
00000000c447d42d
000000012be85da0
000000021e940c30
000000004ff0770c
000000000ab3b167
00000000cafb90b5
00000000289b9552
0000000027e80000
000000007c340000
0000000035480000
00000000f64bfff6
00000000ec640000
0000000048177064
0000000095035872
00000001937c8ea7
000000021a710c70
000000007cb7c8f9
00000000526450c9
00000000ab77e03a
00000000e36397ed
0000000087fc0000
000000004a3c0000
0000000096c40000
000000009a7800f9
0000000012140000
00000000f00f8064
00000000e49040cb
00000001e97061bf
0000000213180c50
00000000301477a5
0000000039f7e45a
00000000df3f9b10
0000000004a3da99
00000000de700000
000000008d600000
000000008ee80000
00000000c693fefc
0000000020c40000
0000000079d79064
000000008847c73c
0000000106d47acb
0000000219beac70
000000009957a9e2
0000000018dc1e0b
00000000150c36d1
00000000ec9bdc5e
00000000d5880000
00000000ff3c0000
0000000067b40000
000000007fdc0015
0000000015a40000
00000000a11fa064
000000003c7c0b1c
00000001263c5b34
0000000217e6ec83
000000002f2427c2
00000000bfd81a90
00000000e8700454
0000000060ebdf7f
00000000f7840000
0000000091240000
0000000081980000
00000000b5dc00c6
0000000020d80000
00000000f7efb064
00000000c873f501
00000001bc742fd1
000000021f382c83
00000000d0480096
0000000036f7e46f
00000000638fef79
0000000021e3d5ee
00000000f3340000
0000000018540000
00000000a8340000
000000009c93ff0e
0000000067280000
00000000abc7c064
00000000efe7fc3f
0000000190e81b93
000000021ace6c81
00000000457bff07
00000000f91c98c9
0000000018f38c31
000000005947abc8
000000001e080000
00000000c6880000
00000000d1500000
0000000017ac00fd
00000000c31c0000
00000000afebd064
00000000944c8adf
00000001535098ca
0000000214ae4c03
00000000ffd3f600
0000000064977280
00000000c7df80f8
00000000dea771a2
00000000d3500000
000000001ea40000
0000000024ac0000
00000000e0e800e9
000000008db40000
000000008923e064
00000000e2177eb2
00000001af188dda
00000002187c0c01
000000009e2bf080
000000009f0bf900
0000000096d88849
00000000959fd7c2
000000006b800000
00000000b0a40000
000000000c5c0000
00000000e8e3ff38
00000000da7c0000
00000000d337f064
00000000ae340c54
00000001a2a01103
000000022c80a842
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
0000000000040000
0000000000000000
0000000000000000
0000000100000000
000000022700e31a
0000000000000139
0000000000008000
0000000100000064
0000000212c70c71
0000000095180230
00000000fa600000
00000000bc740000
000000006b308000
0000000006040000
000000003d240000
00000000177c0000
000000007a880000
00000000f7cc8000
000000008fb40064
00000000ef8c00c0
00000001f2b08000
000000022a8088c2
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
0000000000020000
0000000000000000
0000000000000000
0000000100000000
000000022d004305
00000000000004fb
0000000000008000
0000000100000064
000000021caa6c01
000000001d8c2e7c
00000000feb40000
000000002d380000
0000000086108000
0000000034d80000
000000007d080000
0000000016b40000
0000000014a40000
0000000088288000
00000000dc9c0064
00000000996828d5
0000000168888000
000000022480e882
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
0000000000020000
0000000000000000
0000000000000000
0000000100000000
000000022300438c
0000000000000221
0000000000008000
0000000100000064
000000021cc86c55
000000006d0841c6
000000006a140000
00000000dc580000
0000000088cc8000
0000000089a80000
00000000c2580000
0000000027680000
0000000053a80000
0000000093fc8000
00000000ee500064
00000000f8ac3f6c
0000000144a48000
000000022c8068d4
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
0000000000020000
0000000000000000
0000000000000000
0000000100000000
000000022d00a356
000000000000046e
0000000000008000
0000000100000064
0000000210246c95
000000000e684dd4
0000000002f00000
00000000f9500000
00000000ace08000
000000009d800000
00000000e2400000
00000000d2a00000
0000000064fc0000
000000004a1c8000
00000000c3780064
00000000b4884933
000000013d008000
000000022a80887b
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
0000000000040000
0000000000000000
0000000000000000
0000000100000000
000000022b000344
000000000000020e
0000000000008000
0000000100000064
000000021fad0c11
000000004de40700
00000000ee0c0000
000000005e500000
00000000acd48000
00000000a5340000
0000000081900000
00000000cfe80000
00000000a1240000
0000000053048000
00000000b7440064
00000000a0f003ea
00000001be708000
0000000226808819
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
0000000000040000
0000000000000000
0000000000000000
0000000100000000
000000022100a3e9
0000000000000654
0000000000008000
0000000100000064
000000021789ec45
000000008febf682
000000000c780000
0000000093900000
00000000b9d48000
0000000026580000
00000000fc280000
000000006aac0000
00000000bc2c0000
0000000039c08000
00000000b7f40064
000000006adbf01d
00000001d7e48000
000000022e804829
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
0000000000040000
0000000000000000
0000000000000000
0000000100000000
00000002250023c1
00000000000000bf
0000000000008000
0000000100000064
000000021a10ac30
00000000b24bff4d
0000000038580000
0000000018ec0000
0000000049788000
000000002b500000
00000000e6680000
00000000ee740000
00000000c7cc0000
0000000093088000
0000000008d00064
00000000221ffdf1
0000000173548000
000000022880e8f8
0000000000000000
0000000000000000
0000000040000000
00000000376d0000
0000000000040000
0000000000000000
0000000000000000
0000000100000000
000000022d00c3e7
0000000000000594
0000000000008000
0000000100000064
0000000210e74c3c
0000000077ebdb3c
00000000f4000000
00000000e75c0000
00000000f3488000
00000000bf500000
00000000db1c0000
0000000020980000
000000004b240000
000000008ed08000
000000007ba80064
00000000610fd531
0000000128208000
0000000224003006
000000000066fe96
00000000fd2a02f9
0000000001d5ff5c
00000000010600ba
00000000017601f4
00000000011bfe5b
00000000fd04fd0d
0000000002e2fce3
00000000db998eac
000000004ce435a9
0000000001248cc8
000000006b887ed7
00000000ae400b0e
00000000a4d84ebf
00000000186ed712
000000019fc03921
000000022c109072
00000000f756fea4
0000000032160dd1
00000000deaccf4e
00000000c5ecf3f7
00000000daba28fe
0000000022f82f7c
00000000115822bf
00000000da0be47b
0000000008da0265
00000000fd5309ad
00000000fd8aff8e
00000000fae30e6d
00000000f1c6f8b4
00000000fba207d1
00000000f886f33d
0000000103690ae1
000000022020b084
000000009036a2af
00000000722f1dc6
00000000980e1e4c
000000005bfb3ebf
000000001ded87ee
000000003f3835ce
000000004c941274
00000000bf4ca4de
00000000e29a10ea
00000000e13dd0a1
000000001873c948
0000000035e1e78a
00000000eab2e104
00000000d4a6e656
0000000020b5df09
000000013422dc1a
000000022230b044
00000000f0f4fc92
00000000f0edfada
000000000157049e
00000000f30406bf
0000000006ce0a3f
00000000043bf702
00000000fe3b0e4b
0000000000cd0d57
00000000fe1c0105
00000000fc1b011c
0000000002970387
00000000fe65feca
00000000fc050395
00000000fcb60286
00000000fd3ffdac
0000000100d4fec7
000000022c4070e8
000000000005ffdb
00000000ffbf0047
00000000ffc70027
00000000009100b9
0000000000b3ff35
00000000ff7f002a
00000000ff2fffc8
000000000030ff0f
0000000002eb0a7b
000000000ad2065a
000000000267f87f
00000000fed10635
0000000005fcf369
00000000fc7507ab
00000000066af373
0000000106f7fac5
000000022450d000
00000000ffa3ffc6
00000000fcabfc4f
0000000001c3feb3
00000000010a0038
00000000fe7401f4
00000000fd4d02d4
00000000010f00ce
00000000ffa1fd5a
00000000f8de0fa8
00000000ffbe0c8b
00000000f6d900ab
00000000fa370176
00000000f3840d89
00000000fa29088c
00000000f3aa0886
00000001f56bf98e
000000022060f081
00000000587348a2
00000000452375ff
00000000cf12c9d7
000000009e926aac
00000000caa329c2
00000000bf371efb
00000000686716f0
00000000ea0b380a
00000000dec9174a
000000002857d241
000000001ada2a3f
000000000c07f7f6
000000000b5632c6
00000000178adf86
000000002f8800ab
0000000101b21878
0000000228705040
000000000c9b038f
000000000700079b
00000000f742f6a8
000000000abe0d3d
00000000f0e1f011
00000000f133f4c0
00000000fb41ffea
00000000ffc60aaa
00000000ffad00b9
00000000ffed00fa
0000000000a9ffc7
00000000ffc0009e
000000000014ff07
00000000008d0064
000000000083ff81
00000001ff48ff75
000000022680d090
00000000334ea78e
00000000cfc640ee
00000000d783650f
00000000e2dc8e2b
000000003332571f
0000000081b2860d
00000000dbff94bd
0000000075aec928
00000000001fff48
00000000fff500d4
00000000ffe70000
00000000009f000c
000000000077ff9c
0000000000e8ff47
00000000ffd1ff7d
0000000100d0ff61
000000022690f079
00000000ff99f213
0000000008fa00f2
00000000f199f96b
000000000fbf0259
00000000f714f9c3
00000000f8f10d81
00000000f2ee0852
000000000248f222
00000000f0660a54
00000000f5dff79b
000000000f25fd53
00000000014e0fa3
000000000dd1ff54
00000000f0b6f97c
0000000004ccf8ba
00000001fe75084a
000000022ea070cc
0000000002b302f6
00000000ffe80161
00000000fe7200dd
0000000002dffebe
000000000212ffc0
00000000fcb8fdf8
00000000fd0a0055
0000000000a6ffd5
000000001b26e82b
000000000fcd0c83
00000000e330f3bc
000000001b0df571
00000000e2811c7f
000000000f8e18b8
0000000007ad1f77
00000001edc90f40
0000000226b030ca
000000000ce4f16f
00000000f749f134
00000000018ef907
00000000fd8ff5af
000000000b79f56b
00000000fd690322
0000000000380037
00000000fa76f580
00000000ec810db1
00000000ff080b49
00000000e0021dff
00000000eb5fe0ce
000000000e58f9cd
00000000e5561fd8
000000000903fa9b
000000010d0a1c50
000000022cc0d0fc
00000000e8471dfc
00000000d2a00d0f
00000000c00c3939
00000000d8c8e3a8
00000000dea2ed1f
0000000031a3c96b
00000000c0acdbc5
000000001b25f886
00000000821d66d1
00000000d078513b
00000000e3401e91
00000000a7826b19
000000002f5b40cf
000000007c1d2bff
00000000b20e88a2
000000010a6f2249
000000022ad0f0d4
0000000002f60915
00000000f14ff100
000000000a5af17f
00000000f83df9c2
00000000f1850f48
000000000bcd0b81
00000000f96001d9
00000000f044097a
0000000004730e8c
00000000f7c80dbe
00000000049c047c
00000000f32c0a5d
00000000051c0a4c
000000000da50013
00000000febb0f51
00000001062b0c5a
0000000226e030dc
00000000f7e8e60c
00000000c616db18
000000000a3708d4
0000000012c4fde0
000000001300cc67
00000000d187289f
0000000038561e8a
00000000d9b6f5ad
00000000fca4014d
00000000ff3201e7
00000000fe47ff67
0000000000f6fef0
00000000fe4cfffc
00000000019a007a
0000000001000255
00000001fc1400fe
0000000228f03078
00000000961e3ba2
0000000080373091
00000000a9854694
0000000098d485fb
00000000cd309f59
0000000034c4290e
000000005d7f5023
00000000fe5457e0
000000002b232f24
00000000c3ee30ba
00000000e41ced9c
00000000eaeec26f
0000000017150533
00000000e29dc0ca
00000000d1a6dc5d
0000000131a9d11f
000000022900631c
000000000000c64b
000000000001e4d7
0000000108adb283
000000021ce64c9d
00000000c573fecf
00000000c84bfc3b
000000003ccff173
00000000c0800b31
0000000038e803c5
000000001dd80100
00000000f3b7f620
0000000054ec0c57
000000001cb8093a
00000000e7eff0c5
00000000f0840f1e
0000000190e7f83a
000000021667ecc4
00000000e950005f
000000009187fc27
00000000a040029c
000000005c04028b
000000001fb80139
0000000094d801ef
00000000cd9bfcd5
000000008c740339
000000006cd80227
0000000087000036
00000000659803ea
000000017e8fff85
0000000218ff2c05
00000000e894a600
00000000b76b9699
00000000b7246b48
000000008d443df0
00000000c87825a5
00000000c1abcf80
00000000a36ca78a
00000000130f70c7
0000000023cb6c24
0000000062b39414
000000006b23a53a
00000001e373cca0
000000022100a3a9
0000000000000257
000000000000162a
000000010e483e7e
0000000218cd8cfd
00000000c867e071
00000000a6dc9cf6
00000000d8d74df6
00000000703b0b0e
000000003fd84080
00000000bb784a40
00000000dfd7b17f
00000000aaf41a2d
00000000e93808e2
0000000006f0c990
000000001e9057d0
0000000199f77ccb
0000000211f20c4f
00000000e7e8f0a8
000000008c5019f5
000000006a8f4e7d
000000005f8fba74
00000000ca8f0be0
0000000002a0a461
00000000acabf72b
000000006d63773e
000000008a0c332b
000000007424cd80
00000000a1902a8a
00000001a94796ae
000000021c7eec55
000000003dcbd214
0000000067183424
00000000e3803cb7
00000000ca18044e
00000000736c21e2
0000000072f42a53
0000000066903614
000000004fb7e03a
000000003fe7f7af
000000007c43dc92
00000000a4380387
000000013997d5f4
000000022500a3a1
00000000000008b9
0000000000008634
0000000106e4de53
0000000214844c7d
0000000095e7f49a
00000000cbaffb03
00000000dc5ff265
0000000006b80bcf
000000002fe7fdc9
00000000e28bf102
0000000037800612
000000001b17f883
000000000a540647
00000000c40407b8
000000000e3c0f3c
0000000166fff115
000000021a814c30
0000000063ed30c2
0000000046514ca1
00000000068992ab
00000000671b7348
00000000ab6e93ba
00000000d870a19c
000000006f49bd72
0000000032cbcb66
00000000de6766b0
0000000081a13051
00000000aefb185d
00000001df236ac2
000000021c3acc37
00000000f93bc263
00000000fc6fc5e8
0000000085fbcadd
00000000af73d46a
000000006827f65e
000000009cabdd0f
00000000fa5be397
000000003c2ffaed
00000000a95fefc9
00000000bdd7f195
00000000358fea6a
00000001bddbdf5b
000000022b00c3ce
0000000000000231
0000000000000360
000000010e800cec
0000000211708c90
000000003c60038c
000000000b83fe03
000000001d63fcc9
00000000f42800d0
00000000cde3fc17
0000000011c001ff
00000000bccc00db
00000000a87803ba
00000000d5ac03f2
000000007da3fefa
00000000af40013c
0000000187b800b1
0000000217542cf5
00000000e3141cc5
000000002053d3b8
00000000925007fa
000000000fb3cad3
0000000040cfcdc2
00000000e0ac1bbd
000000005a67d19b
0000000006ffcba1
00000000445411b6
000000008f480c7d
00000000cf8bc695
000000010cbc1a35
000000021bd56cfd
0000000064aeb7ff
00000000f62846fa
000000006c0637bc
000000001700bf73
000000000ed6a927
0000000011191d0d
000000009cebc8bc
000000003f3279ac
00000000475daa79
00000000d6bad1a9
00000000a7c41d26
00000001e10791fa
000000022b002374
00000000000000eb
00000000000000e6
000000010e1c001f
0000000216072c45
00000000316ffea6
00000000d2d40376
000000001ab7f3c1
00000000faeff77d
00000000f3b3fb5c
00000000dbf40e2d
0000000023b7f0d3
00000000ee07f133
00000000531bf300
00000000793bf866
000000007363f015
00000001442800f5
0000000218e9ac5c
0000000015dffb6c
00000000ce67ff90
00000000375ff5cf
0000000099a3fb61
00000000e2580c2a
00000000f15ff76b
00000000932c08e1
000000009763f808
00000000a4cbf20a
0000000060abf66f
00000000323bf347
00000001f313f21f
00000002134f8c17
0000000031882c43
00000000f673f3c0
0000000025d7dde3
0000000021403bb1
000000002d986aef
0000000066387243
00000000a3884ca6
00000000dd3c70d8
0000000045a7dabd
000000009ca79984
00000000774fe71a
000000018b1bdce9
000000022700c395
0000000000000e54
000000000000012c
0000000109e80024
000000021ccfac35
00000000cdf0dca7
000000007d20ee6b
000000004088ee9c
00000000e0739b46
00000000463c315f
000000009c50cc94
000000003767d0a9
00000000bbcf6f69
000000004fcf183c
000000003f98ed74
00000000757b1c07
00000001490b91fe
0000000214bcec87
00000000c0205a3e
0000000020aca768
00000000d523414e
00000000b237047b
000000004a778c6b
0000000044581613
00000000df1784ea
00000000c5b8669a
0000000082b7f125
000000004053a9d7
00000000f72f5dbd
000000014cf05735
0000000219180cc1
00000000b70bfc10
000000009daffcd9
000000004317fd06
00000000e7c3fe40
000000006ebffdb2
000000004263ff6b
000000007fbfff7f
0000000013c0007f
000000004bcc0135
00000000f24ffdbc
000000007200036c
00000001d6c40138
0000000221008331
000000000000f159
000000000001cba7
000000010a9d143b
00000002162acc15
0000000034cbfe11
00000000199ffeaa
0000000062600862
00000000354bfa24
000000006ec40d2d
000000002187fc10
00000000a6b4068d
000000008bdbf382
00000000cbbc0323
00000000fe980c5f
00000000f60fff0d
00000001738ffa4c
00000002122b6cb3
0000000068245b75
000000007aa883a8
000000004283578a
00000000b7a335f1
000000004c18148c
000000003fd8a588
000000001fc0a72c
000000000e67b5ff
00000000575336e4
0000000021236317
00000000970b307a
00000001c75f3795
000000021ae5cc7f
00000000975c023d
00000000aea7fd00
000000001760036a
00000000a683fd1f
0000000034b7ff81
00000000e5cc0094
000000002ebc0015
00000000080c03fd
000000001eb401f5
00000000ad0801c3
000000004903ffa4
000000017e13fdb6
000000022d002330
000000000000009e
0000000000000095
000000010a2c0062
000000021101ccb1
00000000f8731024
0000000006ecaaf4
00000000405b9f4a
000000002af33ae3
00000000c7688589
0000000007436bcb
00000000080b3ccf
000000000b689a5e
00000000c73704dc
0000000027d8ae81
0000000037fce1f9
000000017da855c4
000000021481cc44
0000000015c38988
00000000944411eb
00000000eceffe7f
00000000e7eb11a3
00000000e6bf6d94
0000000033348aaa
00000000480c5386
00000000a0c8a5b9
000000002b8f0883
000000003e30407d
000000009bc37c5b
0000000122b0ce2a
000000021edd6c95
0000000068338858
00000000b8b39578
000000008ce0b954
00000000212f4485
00000000c30cd76c
000000008bbf811f
00000000931814c3
000000003f4474c5
0000000044d053c8
00000000aa57d272
0000000040f4cf71
000000014f64ffaf
00000002290003b0
000000000000517b
000000000000cfcd
000000010c0c5857
0000000212adacd4
0000000044425314
000000006150e980
00000000d6753971
00000000dcfa0db3
00000000f0b5be0f
0000000057dd46fa
0000000082c9c5af
00000000617eed71
00000000bac38553
000000004efc70d2
00000000332da5db
0000000104966ed5
0000000218ab0cf3
00000000c1742c22
0000000002660c2e
00000000d2bfcf44
00000000eae4c061
00000000b06c6eda
000000000f9ff5cc
00000000b809ab0b
00000000337b6891
00000000b01e5a98
00000000dfd6b2bd
00000000612d6463
00000001cfc2530f
000000021287ec1d
00000000b49f9e65
00000000330fb026
0000000002dc61ae
000000007e8c39f5
000000006da85bc7
0000000061a3f514
000000009fe3fbec
00000000044fbe93
0000000070286681
0000000097f44ce9
00000000a4241639
0000000121c7a95e
00000002250043f3
0000000000000a23
0000000000000e62
000000010d480f77
00000002141e8cf1
000000004acf9119
00000000afc1062e
000000005058104d
00000000497e3eae
000000003ec58b92
0000000017861b41
000000002f43e697
00000000a2f8591d
00000000f99cf2c9
000000002ed87a87
00000000e075875e
00000001de0e8dba
000000021ed44c50
00000000d4efb641
00000000bdb43b22
00000000dd83b655
0000000027600fd0
00000000e1583559
000000009b582c84
00000000eec398ba
000000001eb8664d
00000000e84784da
0000000074f40941
0000000065ac09f1
0000000117104c79
000000021b146c5d
000000001b67ff43
000000007dfc0144
000000000a7ffc9c
00000000f793fd3f
0000000073480393
0000000053dbff97
000000000acc021a
000000005d5bfcc7
00000000b3a002e1
000000008137fddc
00000000b6d4037a
00000001438bfcfa
000000022500c342
0000000000000e69
0000000000001b30
0000000107f00dd2
000000021d0f8cf4
00000000adc800e3
0000000058380250
000000006e000261
000000001b33fc3d
0000000067ac02ae
00000000e2cc01c9
00000000a76c0236
00000000f1b4010c
000000005a47ffa6
00000000e3600017
000000002438015e
000000017398038b
0000000213a54cd4
00000000453f12e2
0000000047bbe459
0000000037b32436
000000000ce855e8
00000000706c7dbf
00000000d2138abc
00000000e14b339a
00000000dd83dec4
000000001daba4d9
00000000c60be1c0
00000000025310e1
00000001d4d38733
0000000213740cfc
0000000064504362
000000008934204d
0000000039cb70b6
00000000ebd7ac82
00000000e5bc3b38
00000000f54fb9be
000000002c049510
00000000dd602236
00000000d2d7d2c5
0000000066578269
000000005bdfd887
0000000182a01119
0000000227000313
000000000000083b
0000000000000e88
0000000104680204
00000002188a0c5d
00000000900ff720
00000000a647e13a
00000000ae23c8e3
00000000ae4c28d0
00000000e643d03f
00000000c7b0307d
000000004ea3c6bd
000000008823f11b
00000000246036ae
000000006487edc1
00000000a19408cc
00000001f4efcbe6
0000000210068cc3
0000000072ec7b7a
00000000b368b45c
000000003fdcbf30
00000000495864f1
0000000035f82f8e
00000000a29b9450
000000006a70d142
000000007c8b72cb
0000000028249bca
000000000fdb4e44
0000000025e34e42
0000000129e39b3c
000000021df26c47
0000000050487373
000000007c780b25
00000000a6a0497d
000000001f479709
00000000f874589e
00000000f17c6314
0000000077d3c906
00000000a46fbd31
00000000202c66d4
00000000dcffdd73
000000004997b1ba
00000001cb3855c1
000000022900a390
0000000000005b62
0000000000012af2
000000010df4e421
000000021510ac0f
00000000075bfc3b
00000000152bfdbe
00000000834ffe66
00000000c93c033c
00000000aaf0004b
00000000fb5fffcd
0000000089cc020c
000000000fec02f8
0000000054b00008
0000000070fc02d8
00000000e163fe31
00000001779bfda3
0000000212668c70
000000006f90082a
0000000026e8369e
0000000017e079af
0000000087cf8d9e
00000000d1fbab61
0000000049a80798
0000000032c415a5
00000000130bf9cf
00000000c64befba
000000005daf8673
00000000d9a82c26
00000001861b9155
000000021ceeacc3
000000004c37f796
00000000b9d40690
00000000bedbf440
000000003363f7bd
000000005f77f9dc
000000007d1c0b9c
00000000a4240237
00000000afbc0dec
000000004b73f5a5
0000000052bff77c
000000003353f5d9
000000011b1ff5ee
0000000227000386
000000000000049a
00000000000025af
0000000105cc09c5
0000000210924cc3
00000000198bfcc0
000000005737fd67
000000006900013b
00000000713002ac
000000004d9ffc3b
0000000071e3fc94
00000000699bfcbd
00000000b5dbfef9
0000000087f7fdf6
00000000bcc800d5
00000000f49ffea3
000000014cd403c7
0000000215792c11
000000006c4bbcad
00000000bf53e08e
00000000c1bb9cc7
000000007fac191a
00000000c99c396e
0000000083d074a4
000000006047c77e
000000001e304b0c
00000000bcd46bad
0000000098fbe5ad
000000005c607927
00000001797c4f7f
000000021961ccd4
000000005ad408d8
000000005fac0c7e
000000001087f14a
000000006a980b1f
00000000e593fb5b
00000000ce8c08b3
000000004d980a28
000000001163f215
00000000319404f9
00000000c90003d6
0000000002f7f225
00000001fe440780
000000022d008386
0000000000009466
000000000000bb94
0000000105fc2c98
0000000216672c47
0000000051c8c5e3
00000000f5743ee5
000000004aacc0c6
000000004d94b8a1
0000000076c782f0
00000000328f45cf
000000000314a973
00000000084cf9d4
000000009aff2404
00000000427f6ac1
00000000a448a13e
00000001a6efef67
0000000214666c43
00000000934f850f
0000000078a7f916
00000000249f45d0
00000000c5a7711b
00000000b3f7209b
00000000dffb27f3
000000008b273c46
000000007d50ac60
00000000bf7f7828
00000000eaa414af
00000000230ccb52
00000001c81f9c73
000000021931cc4f
0000000061b7fc73
000000002edbfd53
0000000008140085
00000000b04bfd96
00000000eac3feb7
000000002ffbffa2
000000009e000134
00000000170bfe36
0000000059d3fd71
000000001fcc00d3
000000005a200185
00000001c10c0295
00000002290063c0
0000000000001452
00000000000015b6
0000000107ac1abf
0000000219654cb4
000000005f47f94f
000000009377f0c9
00000000022bfd6e
00000000d640031a
00000000b847f6a6
00000000d36ff3a0
00000000409ff954
000000001fc80af3
00000000c5b7fa9a
000000006bcbfb60
00000000b8afff0a
00000001b4b80b1c
000000021cde6c13
00000000c8c2b65e
00000000a274393f
00000000d2fc0828
000000002d7d492b
0000000040465b6a
000000009bb33021
000000000e5e04b1
000000000894eba2
000000003c680964
00000000aa3545ac
000000003f8a04a1
0000000192d1a65e
000000021082ccd4
000000008500dc90
0000000084bc3b39
00000000bf475152
00000000d5b04a9d
0000000029d08a27
0000000003f454d2
000000001df403f5
000000004404f82c
00000000bc93176a
00000000c8b80885
0000000001535880
00000001f037ec18
000000022100a3b9
000000000000066d
000000000000059d
000000010cac0c7a
00000002154d0c91
00000000d047d2b7
00000000c4886c55
00000000839759ad
000000007774a2fc
00000000ed7c7007
000000002d0fdfbb
00000000be53925f
000000001f4c9009
0000000052d4a9d4
00000000d4fb951a
00000000db0388f9
00000001609bb112
000000021a44cc70
000000002ce80d8f
00000000c9e00fa3
0000000096000f1c
00000000efa00163
00000000493809e9
000000004710092c
00000000a83bf2f5
000000004e6008c3
00000000299bffa8
000000008233f5e9
000000002ad7f577
00000001f28bf3e8
000000021c41ecc5
00000000d19001e6
0000000039b7fcf8
000000009a1ffdab
0000000088280325
0000000090dffd80
0000000069affdb2
000000005e4ffd85
00000000a5b400fd
00000000eb340216
000000008bd40109
00000000fac3fd13
00000001ee73fd61
0000000227000373
00000000000000aa
0000000000000080
0000000108d80008
000000021baeec1d
000000006b0002e8
00000000a0bbf35c
00000000a44bf6f7
000000004c580042
0000000066ac00c6
000000001d74099c
00000000700006bb
0000000056d804a9
00000000d0fc07a5
000000007f100750
0000000022abf4e8
000000019c1bfd61
000000021a290c7d
000000000aa803cc
0000000074fbfe2a
000000003e24012c
000000006317fec2
00000000cd7402ee
000000005ee80270
00000000f34bfd22
000000007b040270
000000002c43fd99
00000000f97000d3
000000008e1c035c
0000000130c3fe61
000000021bc74c80
00000000ed8413b4
00000000137817a2
00000000c297e804
00000000e9c7e215
0000000039e3f888
00000000d028304b
000000001b2ff0cd
0000000009a03747
00000000887fd409
00000000fdc3e7d9
00000000ab9031f2
0000000123cc39fe
000000022f00c3b1
00000000000006ec
0000000000001693
000000010bb82768
000000021a03ac4c
000000000a4fe14d
000000001b4ffcf4
000000009c6bbdb8
000000006087e4e3
00000000aacc3912
000000009c43ced7
0000000067a06504
000000004a105825
000000002cb81454
00000000e69bb2f8
00000000329b96db
00000001aa241b06
000000021da88ccd
000000008e1cc64b
00000000221fab45
00000000f40c59e1
00000000e6e3ef26
00000000b268f3a3
00000000de13d993
000000001cd37860
0000000008db58b6
0000000040243d88
00000000f8bf7066
000000004704cafa
00000001100c8481
0000000219b44c87
00000000e563d7b9
000000008ec82547
00000000dfbfc04e
0000000027e02d61
00000000f4a409ce
0000000008bbf8aa
00000000c597f9d3
00000000934ff5db
00000000650bf2aa
00000000c47c3a58
000000009717f7c9
00000001a297f3de
00000002210003fa
0000000000007234
0000000000002f74
00000001074c5a92
0000000212174cbc
0000000032780186
00000000a49c0172
000000003753fec2
000000009c13fdee
000000006fe40141
00000000be6fff96
00000000229c0126
00000000b5b00162
00000000c01002fc
00000000958bfce5
000000000693fe95
0000000102940002
000000021c9bec73
0000000096dbfda7
00000000dffc00fb
00000000d6fbfe97
0000000073d003fa
0000000046980037
000000008ddbfdab
00000000b8fbff16
0000000013ebfcda
00000000fd77fd85
000000009f2bfc0f
00000000aca00246
000000013c3ffe74
00000002166b8c17
00000000d274412a
00000000aef80ed5
00000000a52bc70b
00000000a7b3cd16
000000001f23f73f
00000000f41ff184
000000000affc5e3
0000000097247bf7
00000000a9581939
0000000085d47074
000000002007c9af
00000001fb084a61
000000022b00e391
0000000000003329
00000000000038bf
000000010a480791
0000000218622c57
0000000058afd2e5
00000000f1b804e8
00000000bf4c06d1
000000000bd80bb4
000000000c8c39a5
00000000a0b3fb8d
0000000061700704
000000005a101906
00000000acf83b0d
00000000736fc9c2
000000000b900dab
00000001e6e02f03
000000021b64acc3
00000000f9dfde49
0000000045a7d247
000000000fbb19a4
0000000087c7b561
00000000ad1bd431
00000000b05b4f70
0000000099bcaa47
0000000002dc8fa9
000000001a7bd4a6
00000000ddb80fc7
00000000d8db3dad
00000001adcc9787
000000021559acc0
00000000a8b4b6fa
000000009ed109ea
00000000e3651b82
0000000065e45c82
00000000d36a2193
000000005e8ecf52
00000000a5f6113e
00000000d9bacddc
00000000252096c7
00000000a79cb4f6
000000002583a4a0
000000012e823c13
000000022f00832d
00000000000000d9
0000000000000005
000000010180000a
000000021f916c51
00000000ebabeb7a
00000000a54397c4
00000000401387de
0000000007f82382
000000000c0ffbdb
00000000a4946cc0
000000002134676e
00000000c2ef9e22
000000002aefaef3
00000000586f8a78
000000000e07fb4b
00000001298bf733
000000021f48ecc0
000000007a3032d2
00000000ebaf4fbb
00000000bc47dfb6
000000000cefc42f
00000000bee0ff81
000000000324f8fa
00000000731cdd91
00000000132bb8f4
00000000f47016fc
000000003d802ca3
00000000d6b39f44
000000014c3f67ed
000000021bea0c80
0000000049381381
000000006e4bfb3c
0000000081503eb4
000000008da4101e
000000008b9bc390
00000000bda3f3a1
00000000a0e42dd8
00000000088023fd
00000000de8be297
000000000528343e
000000007a4fcdf5
0000000161fbc443
000000022b0063fd
00000000000000e5
000000000000308c
0000000102bc3163
000000021cafacb3
00000000bd67ffb5
000000007eabeb66
000000009b001584
000000002aa7f60e
00000000b3a80cbb
00000000797bd038
00000000853fc04a
0000000096903aea
000000001273eff7
000000004994267b
000000005a1bd96a
000000016d340763
00000002116d0c4c
00000000c52c4abf
00000000396f9521
00000000ca7792a0
000000006f280185
000000004860732e
00000000042be82c
000000001c6fa244
00000000769858ee
00000000a25bf533
000000006d985955
00000000991c2560
00000001f8080e5a
0000000215f26cd5
0000000079d3a68e
0000000022578249
00000000e2144a46
00000000cc07d50f
00000000c4afe82d
00000000d3ab872b
000000003e23e1a0
0000000013b3d9cc
000000009d0f898a
000000005787a206
0000000047a46b61
000000015597fce0
000000022300e3f5
00000000000071e0
0000000000003682
0000000104ec9b6a
0000000212600cbc
000000007a6ffe59
000000002a9ffece
000000005ddbff59
000000002e300132
00000000146c029c
000000001ab3ffad
0000000012fffd68
000000002368014b
00000000c90bfd41
00000000cdb401ec
00000000386c02dc
000000010e47fd83
0000000211e5cc9d
0000000002ec023c
000000009b900194
00000000cf180283
00000000d880011e
000000006a13ff80
0000000021140155
00000000a4bffec0
0000000036b7fc76
000000002510004d
0000000040c7fc3c
00000000adf3fcae
00000001fc0001d5
0000000212314c10
00000000c5f0c35e
00000000207c1164
00000000550ba954
0000000085f02963
0000000064c8de9c
0000000082abda7a
00000000ccd3375e
00000000be737d66
000000007f97bb38
000000006a107a9e
00000000a39406bc
00000001b2c77feb
00000002230003be
0000000000000149
00000000000001dd
0000000101f003a8
0000000216bf4c05
0000000032400eee
00000000801fd923
0000000017d428dd
00000000320c35dd
000000006a83caab
00000000c5efe95a
0000000040cbee65
0000000079f825fd
000000008cd7d530
000000006f4403fc
00000000518407f1
0000000196282aa1
000000021ff8ec85
00000000721c02ea
0000000088a3fdc1
000000001f6bfcda
000000009b2ffe5c
0000000047540114
00000000c2cc026b
0000000045b402f1
000000000a27fe2c
000000001224027f
00000000c53400db
0000000083e3ff96
00000001a258034e
000000021e19ecc4
000000004d8f003d
000000005f83f4fa
00000000f47f2c92
00000000dc588a90
00000000790478c6
00000000f73c4efa
000000007be049dc
00000000fd44f665
00000000d9b41c03
00000000a86fbd85
00000000a7a06343
00000001bdd4b01b
0000000223004338
0000000000000167
0000000000000399
000000010aa002f9
000000021209cc93
000000004627b57e
0000000055546e16
00000000a97c204a
000000001b2810ad
000000009fd80479
00000000afe80248
000000000d8c30c9
00000000008bbb51
00000000bb6c40a1
00000000460037eb
0000000088306721
000000012a1bc145
000000021c48ac7c
00000000cdd3e2cc
00000000f113d22b
0000000007379247
00000000a95f850d
000000004b3825fb
00000000029bf67b
000000001f179467
000000003fa45d72
000000002e83a40b
00000000256fdc0d
00000000cfd87b7e
00000001dc43f9dd
0000000219e7ac55
0000000033cfcc62
0000000032f00000
00000000d6c3b2c8
00000000335beb88
0000000064842df0
00000000904b86e5
00000000c0741712
000000006bb781d3
000000007d782e86
00000000130078bb
000000007518634e
000000010a9c236b
00000002210083b3
000000000000995f
000000000001e7a1
0000000104bda0ce
0000000210c26c54
000000000074747b
00000000ac08d4f9
00000000c8526f2d
00000000a1945afa
0000000012c60778
00000000763dcc97
000000004c572f2c
00000000849d55ee
00000000a1263f12
00000000f1c79207
0000000032c11b16
00000001f497de4c
0000000211a82c94
000000001e7c32c0
00000000e0735d4e
000000009d67916f
00000000b5e088a8
000000004b2f80ed
000000005b3715b3
000000001054641a
0000000004304150
00000000750c7b5e
00000000348cc9d9
00000000009bafea
00000001b8e4cb71
f000000000000000
