00000002230023e4
000030004354028f
000010004a8c028f
000070011e0803d7
0000300224482812
000010000005fffb
00002000fffb0004
000000007d9eff97
00002000376d77fa
000000000056fff5
0000b000b27f0095
000000001d1ce5ac
000050013bcee205
000030022a50e877
000000000005fffb
00015000fffb0004
000020007d9effa8
00001000376d77fa
000000000056fff5
0000100014b00095
000010006c34043d
00002001b2d2cd69
0000100213c56cff
000030005cd785ff
00013000a4bc26b8
00001000068f932b
0000a0000648307e
0000f0009643dc88
00003000fa1004d2
0000700035c01ea5
000000004ce40019
00001000707cf70a
000000002eef994d
0000000046aff023
00001001a1188000
000000022450688e
000000000005fffb
00000000fffb0004
000000007d9effae
00000000376d77fa
00000000005bfff5
00000000056d009e
0000000007994ad9
00000001b2b0b3fd
0000000212bd6c7f
0000000087bc44d8
000000005e606be9
00000000dcf445c7
000000005e9c6094
00000000c93c0454
0000000086f81876
000000008d03e330
0000000054180237
0000000021bcf70a
00000000b1f3a501
00000000982ff89a
000000016ed08000
000000021ed18c3f
000000001437f462
000000006f838087
000000002aa400e5
0000000011b388db
00000000c0cfe784
000000007217f502
000000006f582383
000000008f4ffda5
00000000c67cf70a
0000000006a7a317
00000000d0180892
000000019a908000
00000000076fb875
000000021d5f2c33
00006000dec46ae3
000020002f84466d
00004000694c6518
000060007c8c3f0f
00000000b9041448
00000000514c0731
00000000ea0fe489
00003000aab3fc92
000000008294f70a
000000004fb791fd
00005000c86bf9fe
0000600189e08000
000000022858c447
000000000005fffb
00000000fffb0004
000000007d9effb8
00000001376d77fa
00000002148a0cc0
000000000ecb9b20
00000000bf4c4eca
00000000007b9ac4
0000000007743ed4
0000000074a7f7c8
00000000f618240f
000000000633e433
000000001d900000
0000000044ccf70a
000000009d73b800
00000000de3c0ccd
00000001dd3c8000
000000022858a842
000000000005fffb
00000000fffb0004
000000007d9effb8
00000000376d77fa
000000000056fff5
000000003a360095
000000000898c4c8
00000001db113373
000050022848622d
000000000005fffb
00009001fffb0004
000000021dedcc73
00000000f5df9555
00000000ed0846c0
00000000288fa7e5
000000004dc45036
000000009a07d3c9
00000000aca40c29
00000000c450200b
00000000063802ce
000000007880f70a
00000000094bb767
00000000abcbecc3
00000001ca208000
000c80021036ec33
00001000929bdc55
00001000ae6f8512
000010009517f667
0000100081cb893e
00001000d373cc00
00001000884809d7
00001000d5542a30
00001000e307fce9
000010003144f70a
00001000ae07990a
00001000867017f2
00001001b2a48000
0000300210a6ccb3
00003000a2c3ed13
00003000ae947e98
0000300083a7db46
0000300036887158
000030007e701fb2
000030003b900f51
0000300093bbd0f5
000030007f03ffe7
000030002e54f70a
00003000143bbc5c
000030009594109b
0000300136888000
f000000000000000
