000000022100c3bd
0000000017a80333
00000000754c028f
00000001b030051f
0000000222a0f0e9
000000000005fffb
00000000fffb0004
000000007d9e0048
00000000376d77fa
000000000056fff5
00000000edc40095
00000000fe1d2169
00000000aceb337c
000000000005fffb
00000000fffb0004
000000007d9e0058
00000000376d77fa
000000000056fff5
0000000034c90095
00000000430faabb
000000017a0847cc
0000000226b01080
000000000005fffb
00000000fffb0004
000000007d9e0069
00000000376d77fa
000000000056fff5
000000007f860095
0000000011511861
00000000dea6f79c
000000000005fffb
00000000fffb0004
000000007d9e0079
00000000376d77fa
000000000056fff5
0000000095540095
00000000ef2dd0cf
000000015f3ba308
000000021c9cac00
00000000aadfb202
0000000072f0657e
00000000bc67c430
00000000bdc4670c
00000000adc7d70d
000000004e1819b2
000000007bc00f41
0000000006e80148
00000000b5f8f70a
00000000e09c5f42
000000001587f0a4
000000013cf48000
20000000000007d0
000000021494ec00
000000001a8bb201
000010000a18657b
000040001c63c3a5
00000000c45c66b7
0000400004bbd816
00000000c76819b7
00002000c7d40e30
000020000d180149
000000002e64f831
000030008cd05f5b
00000000e26ff0a4
00001001c78c8000
20000000000007d0
00000002121d6c00
00000000108fb204
00000000862c657d
00000000501bc316
00000000378c6664
00000000153fd91a
000000009af419be
00000000cf740d2b
000000000a600148
000000000310f5e7
00000000a6745e78
00000000a8bbf0a4
000000015a448000
20000000000007d0
0000000210f78c90
000000004cc7b207
00000000481c657a
0000000093b7c28a
0000000013a0660e
00000000ecb7da2a
00000000f04c19c0
000000007da40c16
00000000e5200146
00000000c70cf78c
00000000307c5f8e
000000006a0bf0a4
00000001f0348000
20000000000007d0
000000021f5d6c10
00002000109bb1b8
00004000a58064e9
00004000a49bc1fb
0000400004fc65bb
00004000bea3da95
0000100028241920
00002000e5400c50
00002000fee00148
00003000b174f6c0
00003000658c5ffc
00002000adfbf0a4
00003001d6888000
20000000000007d0
000000021c214c90
00000000bb47b167
000000000d80645d
000000001afbc16d
000000004b5c6565
00000000ab23db06
00000000e3901877
0000000020880c83
000000000540014a
00000000a954f679
00000000fea85fbb
00000000c11ff0a4
000000014f248000
20000000000007d0
4000000000000001
0000000217c24c00
00000000d557b113
00000000486863ce
000000008babc0e5
00000000d1e0650e
0000000079d7db70
00000000447417e1
00000000b5200cae
00000000aeb0014e
0000000031f8f5ee
0000000030945fac
000000001bdbf0a4
00000001fab88000
20000000000007d0
000000021924ecc3
00002000256fb115
00001000001c63d1
00003000cf73c05d
00004000192c64b7
0000200028bbdc67
00003000006817f2
00004000e1fc0ba8
000030004a040151
00004000d574f756
00000000c1e86000
00003000374ff0a4
0000000186f88000
20000000000007d0
00000002168b6c93
00000000fa5bb070
000000008b3463d0
00000000824bbfb9
00000000785c644b
00000000aa67dc56
000000006bac18ad
0000000017d00afe
000000006f0c014e
00000000eda4f785
0000000096945fff
000000005a37f0a4
00000001397c8000
20000000000007d0
000000021b828c53
0000000059b7af78
00000000c0b0633f
00000000daebbf2f
00000000846463f4
00000000aa73db6d
00000000880418be
0000000063d00bd6
00000000e2fc014c
000000005d04f625
00000000c66c6024
00000000a5dfeccd
0000000195408000
20000000000007d0
000000021101ac93
000000004f1fae7e
00001000ca9062ad
00002000b3cbbe88
0000400083e0638a
00001000dc2bdabe
00002000384018c8
00004000924c0c76
0000000043380148
00000000c07cf777
000040002e286035
00003000558feccd
00001001a90c8000
000000022b002379
00000000b810024e
000000002e08028f
00000001c020051f
000000022cb0289d
000000000005fffb
00000000fffb0004
000000007d92006b
00000000376d780a
000000000056fff5
000000005b410095
0000000050210ff0
00000001b4aed272
20000000000007d0
00000002157decd3
00000000da17ad86
00000000d9446220
0000000014dbbde4
00000000b2cc631d
000000009a9fda09
00000000fa3818d9
00000000accc0d1b
0000000037ec0147
0000000072b4f61b
0000000020845f7b
0000000064b7eccd
00000001a43c8000
20000000000007d0
000000021cab2cd3
00000000d157ac8d
00000000cbb06192
000000004bebbd5d
00000000848462c3
00000000ea77d927
00000000f89018f5
0000000077f40de8
0000000086e00146
00000000939cf609
00000000422060c6
000000002affeccd
0000000127648000
20000000000007d0
000000021b35cc13
00003000c807ab99
00000000a0806102
000000007d03bcbb
000040007d306253
00000000ce5bd88f
00002000fa1818d7
00002000e1800e96
000040007e5c0143
00002000a108f60f
00002000e71060a4
0000300046c3eccd
00001001654c8000
20000000000007d0
4000000000000002
0000000211ae8c9d
00000000ee8faaa1
0000000057506074
0000000053b7bc14
0000000059f061df
00000000633fd7e3
000000005ab018f4
00000000f77c0f2e
000000004284013d
000000009800f763
0000000012a86108
00000000e81beccd
0000000161148000
20000000000007d0
00000002195a8c1c
00000000c7abab4b
00000000f7645f52
00000000459fbb73
000000009704616b
00000000f70fda61
000000002178168b
000000005ad40f14
0000000046ac013a
00000000b39cf816
000000004f3460ae
00000000ca23eccd
0000000147188000
20000000000007d0
000000021499cc5f
00001000e69fab4a
0000100069705e2f
00001000a36bbad0
00004000a74460fa
00002000f0d7db97
0000400009dc14c2
00003000e6e00fa8
000010007a080142
0000400054bcf7c5
00001000014860d8
0000100017ffeccd
000040018fd88000
20000000000007d0
000000021dbb2cdf
000000004ddfaaa3
00000000ba685d0e
000000001977ba2f
000000002c906086
000000005863db79
00000000afa4139a
000000000dfc10ed
00000000d01c0144
0000000071b0f832
000000001680606a
000000001407eccd
0000000122f08000
20000000000007d0
000000021b028c9f
00000000b4afa9fc
0000000042605beb
000000000ab7b98e
00000000ac0c600d
000000009163db61
00000000b004127b
00000000e280122a
00000000688c0142
0000000067fcf7e6
000000006854606f
00000000e37feccd
0000000126dc8000
20000000000007d0
000000021aeeec53
00003000429fa95a
000030003bf05acc
000010007e63b8f1
000040000a885f94
00002000bd7bdb44
00004000e1c01160
00000000d5e81359
00000000165c0144
000010008a00f5e2
0000400043986067
000010001c9feccd
0000400197848000
20000000000007d0
000000021f6b2c13
00000000e703a867
00000000a7685a3b
0000000045cfb850
000000005bb85f19
000000002213da8f
0000000022401192
00000000572c13df
000000001b280143
00000000aa58f728
0000000000146143
00000000a08beccd
0000000199488000
20000000000007d0
0000000216f28cd3
000000002d3fa771
00000000693459ac
000000003727b7b3
0000000084cc5ea1
000000005c83d9dd
00000000df3c11c0
000000005b401464
000000009de00140
000000009cd8f82c
00000000178860df
00000000935beccd
0000000127048000
f000000000000000
