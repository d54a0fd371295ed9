10004a003a81206f
1000a5002bf43183
1001000036814d89
10014f0013f952a1
100192001e2740a9
1001e10020f4b807
10023c0023b3ad8b
10028b0006b51a39
1002da0007e7af67
1003290012156569
100384003611e929
1003d30002c7d301
10042e0005b017f9
100471002d2b8f03
1004cc003eb1f381
100527002505307f
10056a0000f0f1a7
1005b90017703261
1005fc0014f71389
100657003525b58b
1006b20004d2b41b
100701001e0321e1
100744001e03f981
100793001b8c2d3f
1007ee000be55cff
10083d0011e13ca7
10088000132800bb
1008db002003ae03
10093600143255e9
100991001da25e6b
1009e00030602e23
100a3b0022342e67
100a96003b27d329
100ae5002eb68881
100b28003a685b67
100b770002e0a287
100bd2001cbdea7f
100c21000c22321b
100c7c001db24519
100cbf00035a0c29
100d0e000526e401
100d5d003a25be99
100dac0014c0960b
100def0025acd4e9
100e4a0007d6d2ef
100e8d0003a8df7f
100ed0003e18c1e9
100f1f001e7a5181
100f6e000c40e281
100fc9000f949d79
10100c003a063289
10105b0004a1b503
10109e000677bb29
1010ed003170fa0b
10113c002b352eab
10117f00120d3e3f
1011ce00061b3001
1012110021f2818f
101254003a47b921
1012a3000ab01aa3
1012e60015eaec29
1013290022bb68a3
101378002792d263
1013d30038cb24a7
10142e0002600821
101489003631e36b
1014e4000ed20f2f
10153f0026123b6b
10159a001852cc9b
1015e9001ae28b81
10162c003a7d5029
10166f0023fc108f
1016be000232e299
101719001cd05b3f
1017680037461bf9
1017c3003941237f
10181e003762d69b
10186d0015210a9f
1018bc0013230b0b
101917002f310daf
101966000f614229
1019c10022713879
101a1c0033867fe7
101a5f002968dae3
101aba0030748f1b
101b09000148a4bb
101b4c003d52a719
101b9b00392369a7
101bea003be1ef89
101c450028b223e1
101c94000dfb8021
101ce300244949fb
101d32001586832b
101d750024014f1f
101db8003557ebaf
101e070014f256e7
101e620002801a2b
101ea5001e0a88eb
101ee8000f82972f
101f430028910c0f
101f9e003d318f27
101fe1003e6b5999
1020300011801489
10208b003492cb03
1020da000c7c0eeb
10211d0035e4ca09
10216c0006d76d87
1021bb00040bf80b
10220a002668342f
10224d0020264539
10229c002ba550a7
1022eb0016c0fa1f
10234600333306af
1023950029a9aea3
1023f0001ca7747b
10244b001130d9ef
1024a6002e57cb1b
102501001394bfff
1025500004813fab
10259300114b9361
1025ee0022a1059b
10263100094b91a1
10268c0028b1f4e1
1026cf0008707f83
10272a00085a8107
10276d00352bb77f
1027c80028801007
1028170030084a09
10285a0004f7e821
10289d00057afcb9
1028ec001342482f
102947003d316339
1029a2002d9718eb
1029f1000f366e83
102a400003f71d07
102a8f0011d22c01
102ade00153336f9
102b2d0008569523
102b700010e6c3e3
102bbf002da357eb
102c1a00174373ab
102c5d0009456cef
102cb8000dd1751b
102d13000b808e8b
102d56001853e869
102da5002103251f
102e00001c83b501
102e4f0034f2d381
102e92003b7be2bf
102ed5000ad7331f
102f18000578ab67
102f5b0008dda39f
102f9e000d0549e7
102fe10018e83e39
103030002851cd01
103073002534db61
1030b6000ec43681
103105000624c8f9
103160002de9f789
1031a3002370b029
1031f2003a429cef
10324d003b70d7e9
10329c0035b0fefb
1032df003f6b4a9b
103322000a211369
10337d0019d3d58b
1033d80021c7cc21
10341b0008968ae1
1034760016a8df3f
1034b9001cb2c92f
1034fc0028023ca1
1035570004d3282b
1035b2002cd325a1
1035f50019a69de9
103644000c83a2bb
10369f001bec9ebf
1036e2002662f709
1037310038c2aceb
103780000421291f
1037db001c74432f
10382a002088102b
10387900190834ab
1038bc001b93e73f
1038ff000ecd1b63
10394e003815123f
10399d0026426be7
1039ec002d3875a9
103a2f0010a643f9
103a8a001913e727
103acd001cfafee3
103b10000783c6eb
103b53000b82bf99
103ba20027d01d2f
103be50000a7deaf
103c280025a98f6b
103c83000ac3eba3
103cc6003b3ce3fb
103d15003651fe61
103d70001d91ec6f
103db3001c8c6969
103df60003b957a7
103e39003aab16e3
103e940004d463a9
103ed7001c891d2b
103f1a001d032de3
103f75001963e899
103fd0001c804821
10402b0037e1d5a3
10406e0030481b3b
1040b1000f38fb67
104100000a12198f
10415b000677f4a3
1041b6002cd05639
104205001e008567
104248003cb1cca9
1042970027fc7783
1042e60016f492ab
104341001c059107
104390002976a403
1043d30018eb4c1f
1044160029d15a79
1044590012dbadbf
10449c000adba02f
1044f7001fc8e0a3
104546000e21ad0f
1045890015559ca9
1045e4000a9518ef
1046330005e137a9
104676000ae950e9
1046d10021f4ef87
1047140036704ef9
104763003b4c2e7b
1047a6000f166e63
104801003276551b
104844001b6442ef
104887001962d919
1048e2000946c203
1049310027569c27
104974000e64f981
1049c3000ab395b9
f000000000000000
