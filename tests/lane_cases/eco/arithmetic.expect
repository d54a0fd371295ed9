10008d0408d80318
10013500069a0e67
1001d90389d5579a
10027f0003f758ee
10030303ffac3102
1003c90000000260
100426016cd27de2
1004c50002094e20
10053f032bf8377e
1005e0000023d9eb
10069c0134e1ef88
1007580000800d01
1007e00458fc8f6e
1008b000009a433e
10094d02ac2a516a
1009c40000a39827
100a74040512bf00
100afe0000e0a6a7
100bb70438e4126a
100c79000024c4bb
100d2f021383c92e
100de3000020a0a9
100e9303ffce67ee
100f250003e046b9
100fcb0245dcd36e
10104f000001010e
1010c305346aa88e
1011560002c16e2a
1011f4040da80a78
10126a0000f0eb79
10131c012499de9a
1013a5000072068f
10144a0101d2c39e
1015120000f70d9e
101596044c2dc602
10160d0016108fa7
1016bc03260a59e8
1017560002618989
10180402556bd80a
10189d00060f7c6a
10192e04739dbfae
1019d60001c08f61
101a5d03d7313918
101b08000e271a62
101ba800ad91ac8a
101c170000421399
101cea0017954980
101d7000003143a3
101dfd011b393662
101e7c0000a58179
101efd0348459318
101f7e000201b71b
102015023a480b68
10207d0000998799
10212c0119fa8bba
1021d8000481167f
10225d0352c74de8
1022e20000310f67
1023a2040064070a
10242d0001904a9b
1024c704c0b22c0e
102595000053382b
1026560426e1d1e0
10270600004468ae
1027df01625d07a6
102874000103b13b
1028f702fdf029e2
10298a0000f11163
102a2f0016c60208
102aa80000514ce1
102b3b045e757d88
102bec0000418509
102cb1004b089e7e
102d670009d11dee
102e0003c1a8998a
102ea8000121b487
102f3702c53f0068
102fdb000c3c1666
10307b03f214747a
10310b000044c209
10316e0566328866
10320b00061a238a
10328e028ff31c0a
10331d002cbec898
1033de00a1120faa
103473000063a0ab
10353e04fed88a88
1035c00000535aeb
10367000712eb338
1037070000202f2f
1037ae01a0621c66
10380e000020343f
1038c102e5c6afbe
103972000142f59b
1039e001d9022b38
103a8000002072a7
103b4003ffa4ce38
103bbf002e3b5821
103c550212524c06
103ce8000a64477b
103dd60010606e03
103eb8000f703e21
103fa60005e03c61
1040940005f03e21
1041820004400c07
1042700004803e21
1043520002a03e21
1044400006200c07
1047790019d42621
104ab2000c342621
104d13001e921b21
104ed8003932019f
10512d001594019f
10538e0012722f21
10555300329218a9
10571800122218a9
1058590006081d9f
10596a000b467321
105a7b00034454e1
105b8c003736ab2b
f000000000000000
