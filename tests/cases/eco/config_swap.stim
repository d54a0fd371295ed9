000000022700a37e
000000001d0c028f
000000008e14028f
00000001fedc03d7
0000000226a0e84b
000000000005fffb
00000000fffb0004
000000007d9e0048
00000000376d77fa
000000000056fff5
00000000abcb0095
000000001165ccce
000000011dabea4b
0000000226b0d06d
000000000005fffb
00000000fffb0004
000000007d9e0069
00000000376d77fa
000000000056fff5
00000000ce8b0095
00000000039cf05c
000000009e254103
000000000005fffb
00000000fffb0004
000000007d9e0079
00000000376d77fa
000000000056fff5
0000000007ed0095
0000000016919dd4
000000013145551a
0000000219feec80
00000000d4d87fe9
00000000ec0ffb42
00000000d85476eb
00000000fc200760
0000000002dc1c1d
00000000e2f7ddea
00000000044c05f4
00000000fc5002e7
00000000cea8f70a
00000000cdd84ae0
000000000d780c84
00000001b5ac8000
00000002166ccc77
0000000045dbdef7
000000004fc78456
000000008547d5b5
00000000983b909d
00000000a8c00e75
00000000cde3db67
00000000d9281622
000000009b080272
00000000b7f4f70a
000000004cb46977
000000009ceff617
00000001a8408000
000000021d7a8c15
000000003ea07ffd
000000008373fe29
00000000e6c0771f
0000000076f40283
0000000047101bec
00000000c827ead2
000000004eb3f943
00000000624ffee8
000000004194f70a
0000000014bc74e8
00000000bcf8023d
00000001f4dc8000
000000021926cc04
00000000de73b09d
00000000dc779b97
00000000f3c7c39f
00000000c7db9949
000000001b57d563
00000000e5d41161
0000000010a0193b
00000000accbfcf7
00000000dda4f70a
00000000a58c499a
00000000ed2c10ab
00000001a1088000
0000000224a0c85e
000000000005fffb
00000000fffb0004
000000007de0004e
00000000376d77a1
000000000058fff0
0000000064e20099
00000000280068df
00000001f217fefd
00000002162fac40
00000000666c5922
000000003673a422
00000000ce806107
00000000f7b3bada
00000000f2dff913
0000000085e3d791
000000004f0c2f63
000000004618035d
00000000970cf70a
00000000649048e9
00000000fa38130f
0000000189708000
000000022ca4c42d
000000000053fff9
000000007d510090
0000000014943256
000000019256badf
000000022ea8c8d6
000000000005fffb
00000000fffb0004
000000007d9e0058
00000000376d77fa
000000000056fff5
00000000f3270095
000000001155a73b
000000018731be80
0000000218a04c53
00000000015f8737
00000000f3f02a5e
00000000068f8d75
00000000604420cc
00000000bc0be9a4
00000000c2c01ded
0000000002fff861
000000003ed7ffbf
0000000018e4f70a
000000007f004860
00000000807808f0
0000000148088000
00000002164d8cd1
000000008b843215
00000000a00f8a34
00000000168039b2
00000000fde397c1
000000003d1ff625
0000000004efe5ee
00000000e87823ee
00000000d8fffe36
00000000e128f70a
0000000065205226
00000000e7300cc4
00000001dd5c8000
000000022302c168
00000001f1340189
00000002179bcc11
00000000617b9e32
000000008ee45293
0000000062b79c55
00000000c3d44149
000000005cbffae0
0000000042e424f0
000000007bafe034
000000007537fdab
000000001808f70a
00000000bb6863c2
00000000626c1015
000000014f8c8000
0000000218aeac77
00000000a9a849e8
00000000aba7977e
00000000318c4cd2
00000000188ba4ed
000000004c40010a
000000001687e1b4
000000008a601d49
000000000a2fff41
00000000beacf70a
00000000bb407cf6
00000000bdbc0b05
0000000144cc8000
00000002175fcc33
00000000cbd3cda6
000000001ddf8a52
00000000f91fdce7
000000001b8f8e24
00000000c113def1
0000000049a00152
00000000c6d01fb5
0000000099240307
000000008c4cf70a
00000000107c4e30
000000009b0c0dc4
0000000169748000
f000000000000000
