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
105bfc07fffcdf98
105c9205a41ced1e
105d1e03ffd94700
105d960400006a3a
105e2004272c6dba
105e9501f3687528
105f14026eb8890e
105f860002124927
10601e0231145aea
1060d10109039882
10617007fffc2226
10622103f6f899a0
10629803f0c00322
10631e0403511266
10639103fd47f2e8
1063ee03fffec3ee
106464001b2e80fa
10650f04344e9eaa
10658e0402976e0e
1065ff00e681defe
10669c012b7d7fe2
10670a00e6a2841a
1067860288969c68
10682b039892b17e
1068bb01c8044028
1069310422b3d822
1069b800cc2b539a
106a360466aec50e
106aa307fffc14ee
106b2507fffc06a2
106b930710448408
106c1603b6ccf920
106c9d07fffcb4a8
106d4307fffe38a6
106dd80439587b18
106e66041bbaaf8a
106ee607fffe23fa
106f6a04c18032e2
106ffc0400002e66
10706d04039e23ea
1070f805b3bf56fe
10719c07fffe7828
107225016a3afcfa
1072970203c88886
10730d0013b9e527
10739c01db5377fe
1074320650602502
1074c803ff22f8e8
10753b0765951b60
1075c40263a03420
10763703ff652a3a
1076cf03f5764ffa
107722040003776e
1077750457130f7a
1077f803ffe2eb08
10787004020ae46a
1078f707fffebeee
1079780415216b0e
1079e3003fb2fae6
107a7103de5c6866
107b1d00005451f9
107bac0000e51387
107c5501b9f47618
107cf6042b724b1e
107d840400005c8a
107df307fc7f4508
107e9902e3ac0d66
107f2703f724bc28
107fc90054adf666
10803003f0750198
1080b803cc955880
10815703f520cd00
1081cc07fffcf4aa
10822b045d612966
1082a906a96fa620
10831401327bc378
10837c041bb6b786
1083cd02a7808560
10843407fffe303e
1084d702c3166782
10857c03f95effa6
108622040c66f462
10869003e54d3f68
108713028ea96aa8
10878f03fffc4d7e
10881f057e3a3382
1088bd03febf5b18
10894107d89a5b9e
1089b5003ed0f8b9
108a1a04000027a8
108ab4041037b61e
108b4503ddfc041a
108bc3040062e588
108c3607ffe07406
108cc2039c424060
108d3604053d24ae
108d9705f270baa0
108e13040000aa28
108e8d032cda5988
108f0a0753685708
f000000000000000
