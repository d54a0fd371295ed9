2000000000000001
100000001b820020
2000000000000043
1000000083050048
2000000000000003
1000000003022080
2000000000000070
100000008f01f8c8
2000000000000030
100000000f02d900
2000000000000050
100000008f922148
2000000000000001
100000001b8af188
2000000000000050
100000008f8271c8
2000000000000030
100000000f04da08
2000000000000050
100000008f83a248
2000000000000010
100000000f81ea80
2000000000000070
100000008f030ac8
2000000000000030
100000000f1dbb00
2000000000000070
100000008f029340
2000000000000030
100000000f01db80
2000000000000050
100000008f828bc8
2000000000000001
100000001b834028
2000000000000070
100000008f07e048
2000000000000010
100000000f834088
2000000000000043
10000000830330c8
2000000000000030
100000000f15c908
2000000000000041
100000009b893148
2000000000000001
100000001b836980
2000000000000070
100000008f01b9c8
2000000000000030
100000000f01aa00
2000000000000050
100000008f83b248
2000000000000030
100000000f02f288
2000000000000043
100000008302aac8
2000000000000003
100000000303ab00
2000000000000041
100000009b818b48
2000000000000003
1000000003029388
2000000000000041
100000009b844bc8
2000000000000004
10000000088abc28
2000000000000050
10000000899ffc28
2000000000000014
100000000631ec28
2000000000000054
10000000863ffc28
2000000000000010
1000000006d49c28
2000000000000044
10000000885ffc28
2000000000000033
1000000001e87428
200000000000004f
10000000807ffc28
200000000000001d
100000000d115be8
2000000000000044
1000000091001408
2000000000000091
100000000de00249
200000000000007d
100000008c801728
200000000000000f
1000000000601708
20000000000000c0
1000000080000349
200000000000003d
100000000c802428
20000000000000ff
10000000800007c9
2000000000000037
100000000280dbc8
20000000000000cf
10000000800003e9
20000000000000b0
1000000001400409
20000000000000fc
1000000080000009
20000000000000b0
1000000001c003e9
20000000000000c3
10000000828003c9
2000000000000094
100000000c600249
20000000000000f0
10000000800007a9
20000000000000b4
1000000015000289
20000000000000fc
10000000800003c9
2000000000000015
100000000f802c28
2000000000000073
1000000081e0a188
200000000000003f
1000000000153c08
20000000000000fc
10000000800006a9
2000000000000097
1000000004400509
20000000000000c0
1000000080000349
2000000000000083
10000000000005e9
20000000000000ff
1000000080000009
200000000000001d
100000000d01cd08
20000000000000fc
10000000800005e9
2000000000000080
100000000b400409
200000000000005d
100000008d1a93c8
2000000000000035
100000001542b428
20000000000000c3
1000000080000389
200000000000003c
100000000962a208
20000000000000d0
10000000830003a9
20000000000000bf
1000000000000109
20000000000000f3
1000000081c00349
200000000000000f
1000000000606428
2000000000000070
100000008f051a08
2000000000000003
10000000031bebc8
2000000000000043
1000000083001c20
200000000000009c
1000000000800389
20000000000000d0
100000008d000409
2000000000000004
10000000110021a8
200000000000007c
1000000092625c48
200000000000000f
1000000000602c08
2000000000000074
100000008be34be8
2000000000000083
1000000005a007c9
20000000000000c4
100000008e800409
200000000000009d
1000000012000269
20000000000000ff
10000000800003c9
2000000000000080
1000000002400409
20000000000000c0
1000000082c00429
200000000000008d
100000000d800409
20000000000000d4
1000000098600389
200000000000009f
1000000000c002e9
200000000000007c
100000008460f1c8
2000000000000007
1000000003e024c8
200000000000007c
10000000896e9be8
2000000000000033
1000000001ee9bc8
20000000000000d3
10000000808005c9
2000000000000083
1000000000c00329
20000000000000ff
1000000080000401
20000000000000bf
10000000000006c9
2000000000000051
1000000093e30228
2000000000000084
1000000018000489
20000000000000f5
10000000aa0004c9
2000000000000033
1000000001e024a8
20000000000000dd
100000009b000549
2000000000000091
100000000d000289
200000000000007c
1000000089601c28
200000000000001d
100000000d09dbc8
20000000000000cf
10000000800005c9
2000000000000084
100000000be00429
20000000000000c0
1000000082000409
20000000000000b3
10000000000002c9
20000000000000cc
10000000918004e9
20000000000000bf
1000000000000349
20000000000000c4
1000000085c005c9
2000000000000083
1000000000000269
2000000000000054
100000008c601f08
f000000000000000
