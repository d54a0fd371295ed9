000000022700030e
0000000038fc07ae
000000006e500666
000000019000199a
000000022e801098
000000000005fffb
00000000fffb0004
000000007d9e0000
00000000376d77fa
000000000056fff5
00000000e0710095
00000000d809744b
00000000b9e3db18
000000000005fffb
00000000fffb0004
000000007d9e0018
00000000376d77fa
000000000056fff5
0000000011110095
00000000f34da5bf
00000001128ae3be
0000000222602885
000000000005fffb
00000000fffb0004
000000007d9effc8
00000000376d77fa
000000000056fff5
000000000c3f0095
00000000a997c367
00000001425a72e1
000000021a7f8c80
000000003973c33c
00000000392f8f58
000000000f37cad9
00000000d4c7955e
00000000243fec5b
00000000a63bf775
00000000b1a81c35
000000008cf40048
000000008560f70a
0000000013d409a9
000000001f880407
0000000128488000
000000021dcf8cc0
000000000813c497
00000000ca707160
00000000f563cbae
0000000006846b0b
000000004537ed78
00000000f71c1c36
0000000017bbf65a
00000000c87fff6d
000000009fe8f70a
00000000b59c0e2c
00000000df8bfcad
00000001b81c8000
0000000219548cd5
00000000b9883f78
0000000025d86f28
00000000f07838b0
0000000057cc68cc
000000001ffc1252
00000000abf009ad
000000005783e409
00000000949ffcf1
00000000d7e8f70a
000000000e080b01
00000000d9ac0276
00000001a0408000
00000002199fac40
0000000004501378
000000008be7ef60
00000000e6941378
000000000017ef60
00000000643401b7
0000000053c7fde0
0000000003bc006a
000000008f400083
000000000a90f70a
0000000008440148
0000000090bc0000
000000016e50199a
0000000219feac00
0000000067cc094e
00000000903c7fa9
0000000055dc084e
0000000002e876db
000000005bd802ad
000000007bbc16af
00000000ac6be6a1
0000000067400059
000000007f78f70a
00000000a4140a04
000000002f340031
000000014af08000
000000022300e3a4
000000000000028f
0000000000000666
000000010000199a
000000021ae9ac85
000000001f4b8004
00000000a3c3fe03
00000000f77f8917
00000000f5540788
000000006827e3ba
000000005303fe87
0000000009141dc1
00000000051ffefa
00000000e7c0f70a
00000000d8d7ca90
00000000fcaff338
00000001b17c8000
f000000000000000
