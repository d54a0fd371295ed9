000000022f00839a
0000000070ac028f
000000005a04028f
000000011cc803d7
000000022ad0285a
000000000005fffb
00000000fffb0004
000000007d9300a9
00000000376d7809
000000000056fff5
00000000b3a60095
000000005b4a217d
00000001634e95bc
00000002168e4c80
00000000f278119b
0000000013378137
0000000093bc3214
00000000e54b93e3
00000000f5d3c49e
000000000203f5d9
00000000ca084588
00000000e0b3f5e6
00000000daf02e3a
000000007674acbc
00000000d2dc1a06
0000000134908000
0000000218cbec07
00000000bc9c7064
00000000c4003d42
00000000dad86f40
0000000020802aa8
00000000b9440bdb
0000000021e41ce3
00000000e0d3d73f
000000008c3c02e6
0000000013d8f70a
00000000de6ca387
000000009c3bee56
00000001fcd88000
00000002151b0c1f
0000000093c0356a
0000000020238bad
00000000f79025e0
00000000776b8f09
0000000066ec21bf
00000000ba47e0ef
000000003183fd4f
00000000ee54061c
00000000bd2c4fbb
00000000e010a5a4
000000000d87f43c
00000001f0a48000
0000000217788cd7
000000009bb38bcd
00000000ef7bca52
00000000d5c3944d
00000000e0cbcd0b
000000005e1be5fb
00000000b204048d
0000000007841577
000000002ccffcc8
0000000083acf70a
0000000071e4a378
000000007dd001ce
0000000109608000
0000000217b54c55
000000004547da28
000000009fcb85b9
00000000bba7bc36
000000009f139e04
00000000102434e9
000000002d8bb4ed
0000000083d41630
000000006a57f9da
000000006aa44324
00000000a114a4cd
000000000743d8e7
00000001a0488000
0000000211b20c11
0000000053d3a04c
00000000f0e85500
000000000603b9b0
00000000d76c6030
0000000074b7c81d
000000008e7c102d
00000000964827c1
000000000e1401f9
000000003d74f70a
00000000ec0cab63
00000000e983e8bd
00000001758c8000
0000000218feec0d
0000000009586933
000000003abbb715
00000000a4bc6149
000000009263bb36
00000000efd417ed
00000000da3fe7dc
0000000045180037
00000000d6f409e2
00000000fd804035
000000005278ab7e
00000000b197fea1
00000001b6f48000
000000021da56c13
0000000051238074
000000003e7bf53a
000000001bf389a7
00000000ab6bf237
00000000604fe3b1
000000007920123a
0000000043f00a13
000000006af001c4
000000007fe0f70a
000000006adca604
00000000be0806bd
000000015dac8000
f000000000000000
