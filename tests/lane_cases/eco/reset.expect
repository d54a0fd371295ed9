1000e800012c2920
1002080000b62389
1003170000541629
1004620000b45201
1006490000583381
10083c0001a62e8b
10092a00008454ab
100a1100003a1781
100af00000c6007f
100bad000034108f
100ca80000541d89
100d960000540c0f
100e6e0001da4080
100f540000e87909
1010390000a63b23
10112000007a2e61
1011fd0000ca0601
1012d900009434fb
1013e700012610a7
1014eb000066678b
1015fa0000621918
1016e70001fc1901
1017d600003a6ba3
1018d00000684ca1
1019b400003452e3
101a9a0000642407
101b970000d60f87
101ca20000763501
101d9700005431a1
101e6700002a3161
101f5100020841ab
10204900004856a3
10211c0001e41d89
10222d00008619f9
1023400001b62e81
10243a00008a0c87
10252a0000d86719
10264c0000460d0f
1027490000443b21
1028480000682603
1029310002681f89
102a31000094169f
102b4b0001441981
102c670001025422
102d6a0000885e23
102e7b00007661a9
102f6a00005402ff
1030640001a841a9
10315400006a1c99
10326a0000783501
10335b0000260727
10346600009815e7
10354f0000a614e9
1036370000463c83
10372d000032009f
1038550001481587
1038d700004a4701
1039720000660687
f000000000000000
