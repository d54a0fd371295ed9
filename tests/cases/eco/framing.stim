000000022500439c
000000007e54028f
0000000015f0028f
00000001e95003d7
0000000226202836
000000000005fffb
00000000fffb0004
000000007d8eff47
00000000376d780f
000000000056fff5
000000000dd70095
0000000052a0aa4a
0000000106d9d72d
000000022890280a
000000000005fffb
00000000fffb0004
000000007d9e0028
00000000376d77fa
000000000056fff5
00000000a5c80095
0000000072ef3919
0000000139e2c195
000000022ef8882b
000000000005fffb
00000000fffb0004
000000007d7e00f9
00000000376d7825
000000000056fff5
000000007bd20095
000000006e5b1bbd
000000016374a81f
0000000215bfec53
0000000030947ccc
0000000058fc1c75
000000000890765e
000000001d980d9b
000000001874170b
0000000081d40ebf
000000009eabda36
0000000006cbfd92
000000004884f70a
0000000077d823a1
0000000084f3f60e
00000001774c8000
000000022a20a804
000000000005fffb
00000000fffb0004
000000007d90ff4d
00000000376d780d
00000001005effea
000000022c204444
000000000005fffb
00000000fffb0004
000000007db9ff42
00000001376d77d6
0000000211340cc7
000000007ddc74ca
000000007f603462
000000006034746e
000000004934194e
00000000e7e00ab0
0000000027c02a85
0000000052efcac8
00000000b5ac005a
00000000eae8f70a
00000000a35b4209
000000009a4be4aa
00000001a59c8000
000000022220c81f
000000000005fffb
00000000fffb0004
000000007d90ff4d
00000000376d780d
00000000005effea
00000000d96900a3
00000000389ec99a
00000000738d880c
00000000d0e3940d
00000001d0e3940d
0000000223008324
0000000002e4028f
000000006e78028f
00000001811803d7
0000000214df2cd0
000000001b904c1d
0000000053d066e9
000000006d845227
000000009398564c
00000000a06bfb31
000000009da42511
00000000807bdfc7
0000000031b80032
00000000e3fcf70a
000000004f834ca6
000000001d73f2ad
00000001fa3c8000
0000000215b48c80
000000000447f917
0000000075cf8030
0000000029000663
000000005b878906
000000004e2be679
000000011c8bf4e8
0000000217ab6cdd
00000000b27be7fc
000000003ecc7dba
00000000ee67d83d
00000000d34c7051
0000000031701b7c
0000000066801162
00000000f0f3d323
00000000551bfdcf
00000000efb4f70a
000000006c2f4a1b
00000000c0980f63
0000000126388000
0000000216e10cd5
00000000cbbff917
00000000f4578030
000000003ec80663
00000000e20f8906
00000000e95fe679
00000000e413f4e8
00000000dfb424a7
00000000f3f40000
00000000d7f4f70a
000000005b674666
00000000114c0ccd
000000007e0c8000
0000000000000001
0000000100000002
000000021608cc4d
0000000059fc560d
000000007b67a13d
0000000043c45d6f
00000000638fb611
000000002e3ff9c1
00000000001bda13
0000000077982c29
0000000083980312
0000000099d0f70a
00000000610c2641
00000000b3601577
00000001d7488000
000000021f7a8cbf
000000007c57f917
00000000a97b8030
000000007f0c0663
0000000070ef8906
00000000c803e679
000000006033f4e8
00000000673024a7
00000000c5d80000
00000000aae0f70a
00000000678f4666
0000000036fc0ccd
00000000d6c08000
0000000000000003
000000021493ec01
0000000036d84320
000000002d886cfd
00000000ef1c345f
0000000077806b05
0000000066842193
00000000e297fabc
0000000001cbe3af
00000000c7c3fe74
00000000f924f70a
000000002a482cec
00000000c1540e21
0000000118b08000
000000027c10c45b
0000000013f3793e
0000000013f3793e
0000000013f3793e
0000000113f3793e
000000030008e826
0000000217ecec35
000000005d047aa5
000000000c4fdb5d
000000001a887457
00000000130fe64b
00000000bcd01618
00000000ef13e088
0000000057500967
00000000ba4802e4
00000000ece0f70a
000000000790f4bd
00000000f9080b57
0000000100bc8000
00000000782f2fb8
0000000015b24c00
0000000183a4f1c0
0000000213c6ec3d
00000000e2ebfd18
00000000da747ff8
00000000f853e907
00000000672474e9
00000000f6302567
000000009a700884
00000000560fd208
0000000010a800e2
00000000767cf70a
000000008400fbc6
0000000053f01225
000000012ccc8000
0000000219ce6c40
00000000afd4696b
000000007ad8489b
000000001a3866a6
0000000015803c7f
000000005a340dff
00000000068c11ec
00000000778fe00a
00000000ebcc0094
00000000cc94f70a
000000008e20f723
00000000532bf7e2
00000001a3808000
000000022e90c8ba
000000000005fffb
00000000fffb0004
000000007d9e0028
00000000376d77fa
000000000067fff5
00000000618900b2
000000021f980c7f
00000000022fafb3
000000003dbc63ad
000000000007a603
00000000c4584e17
00000000fce00b11
0000000007f4251e
0000000042c7cfce
00000000612c02a0
000000000630f70a
00000000a6d421cf
00000000e5cc152c
00000001a3788000
0000000216d5ac40
000000006193f917
00000000f0138030
00000000098c0663
000000002e078906
000000009123e679
000000001077f4e8
0000000214240c8d
0000000084f78a88
00000000b5a432d9
00000000462f8de1
00000000d640223f
000000007467ef5b
0000000035d02721
00000000bc8fe97e
00000000bf3bfe1d
000000008a00f70a
000000009ee0219b
0000000072d810b0
00000001870c8000
000000021f28ac55
00000000857bf917
0000000052578030
0000000080f40663
00000000ee6b8906
0000000228f8489f
000000000005fffb
00000000fffb0004
000000007d7c0101
00000000376d7828
00000000004dfff5
0000000067210086
000000001b3d6d1f
0000000167ddeeb1
000000021ca0ec8d
000000007817fe40
00000000ef787ffd
00000000cd13f36c
0000000009ec767b
0000000087781433
000000006be00ea4
000000003157dd2f
000000003f63fcd3
00000000eff8f70a
000000004e70f9a2
0000000069480daf
0000000146ec8000
000000022090c8f0
000000000005fffb
00000000fffb0004
000000007d9e002f
00000000376d77fa
00000000005dfff5
000000003f0b00a0
0000000098491f8c
00000001e80520ad
000000032100a3fd
0000000314cd6c00
000000021032ec1c
00000000c7a3b02a
00000000c644640d
000000003d07c89d
00000000516c697e
000000008df3cb27
0000000084ac193b
0000000078ec1ba0
0000000017a7ff9d
000000000ad4f70a
00000000775425a0
00000000c3b3eb39
00000001f6c48000
000000021fda4cc9
00000000ddbbf917
00000000ed2b8030
00000000206c0663
000000006d078906
000000003653e679
0000000070eff4e8
00000000cbd424a7
0000000031a40000
000000007310f70a
00000000db434666
0000000058200ccd
0000000178808000
000000021fb78cb6
00000000939ff917
000000000ed38030
00000000d8440663
000000004edf8906
000000001c0fe679
00000000437bf4e8
0000000036bc24a7
00000000be080000
00000000b44cf70a
00000000f2ff4666
00000000725c0ccd
0000000159508000
000000021066eca4
000000002b43f917
00000000fc778030
0000000063a40663
00000000f1a78906
0000000056dfe679
00000000e1cbf4e8
00000000238024a7
00000000c5440000
00000000bd4cf70a
000000001fcb4666
00000000440c0ccd
0000000195248000
000000021c382c5c
000000006f6067b0
00000000fa204b0e
0000000093b45365
00000000ecfc5519
0000000057542f32
000000004a63dddc
0000000040fff2fc
00000000922c0288
000000007e4cf70a
000000008b082ad8
0000000067f413aa
000000010e388000
0000000215c5abc0
00000000dd33f917
00000000d3378030
00000000b4680663
000000009eff8906
00000000093fe679
000000001f93f4e8
00000000574024a7
000000004c3c0000
000000005fe4f70a
000000000fdf4666
00000001ff2c0ccd
0000000215ab0d3f
00000000ed1ff917
00000000e0b38030
00000000f3c00663
00000000e74f8906
00000000a613e679
000000008b67f4e8
000000000d2424a7
0000000049c80000
00000000b360f70a
00000000e50b4666
0000000042600ccd
00000000916c8000
0000000100000005
0000000216f2cc50
0000000013a0135e
00000000be578179
00000000b85410f4
00000000226b8a11
00000000316c0628
00000000441fe5c9
0000000044041412
000000007cc7ff41
00000000ed38f70a
000000007604f9ab
00000000886ffcb7
0000000196b88000
0000000224fce8e0
000000000063fff5
000000002f0700ab
0000000051ac6a8e
0000000057f3022a
00000000000000a4
000000000000051f
00000000000c0148
0000000100000000
0000000223010317
00000000000000a4
000000000000051f
00000001000c0148
00000002290381c8
0000000100000000
0000000229f80808
000000000005fffb
00000000fffb0004
000000007d8000f2
00000000376d7823
000000000063fff5
000000002f0700ab
0000000051ac6a8e
0000000157f3022a
000000022af800fb
000000000005fffb
00000001fffb0004
0000000226f0314d
000000000005fffb
00000000fffb0004
000000007d8000f2
00000000376d7823
000000000063fff5
000000002f0700ab
0000000051ac6a8e
0000000057f3022a
000000000005fffb
00000000fffb0004
000000007d8000f2
00000000376d7823
000000000063fff5
000000002f0700ab
0000000051ac6a8e
0000000057f3022a
0000000100000000
0000000220902413
000000000005fffb
00000000fffb0004
000000007d9e002f
00000001376d77fa
000000021a3dec8d
000000004ee44411
000000005aff9399
000000002af0290a
00000000dda39025
00000000b44c3872
00000000838be193
000000003703e609
00000000d79bfced
000000003d60f70a
00000000cd30f963
00000000533fea3b
000000013f7c8000
000000021c34ec0d
00000000a31ba2a1
00000000cff7a872
00000000b6db9dca
00000000e0d7bc8a
00000000c9dc00dd
0000000032efd843
00000000ebf826e5
000000003010018e
000000004b50f70a
00000000c5a42c87
000000003f6fed95
0000000108208000
f000000000000000
