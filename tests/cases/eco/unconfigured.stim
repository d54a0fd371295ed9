0000000210fb0c00
00000000bb6869c0
000000005370481e
000000005f485eb0
0000000043d44852
000000003af01e0a
0000000069b7f624
0000000056e3ebd2
00000000f58c0000
00000000ec18f70a
000000000e3ba800
0000000039000666
0000000102708000
000000022a00885e
000000000005fffb
00000000fffb0004
000000007d7eff07
00000000376d7825
000000000056fff5
00000000e9f40095
000000003fef1c49
00000001429c6393
0000000212d84c7f
000000002a0407f8
000000000ab07fc0
00000000f7540dcc
000000007d747658
0000000054b3f5b5
00000000952c1da6
0000000089efec94
00000000cfa40000
000000003464f70a
00000000ecfb051f
00000000891ff99a
0000000158348000
0000000221004370
00000000f594028f
000000004f6c028f
00000001867803d7
000000021e0b2c55
00000000252b9843
00000000cb644afc
00000000cf7b9880
0000000020203b05
000000005197f6b5
00000000a8fc2421
00000000facbe528
00000000c1d80000
00000000ed74f70a
000000003e6f3800
0000000007400ccd
0000000193cc8000
000000021ae62c1d
000000000bc05f78
0000000056845543
00000000c57c4816
000000005f585edd
0000000033d033df
00000000a903dca6
0000000070b3ef7f
000000007f03fdda
000000006f78f70a
000000005027030d
00000000cdcc17c5
0000000153c08000
00000002168bccb5
00000000e910476e
00000000443395c9
00000000f5ac48c5
00000000bb1ba1a8
00000000f6040375
00000000628be34e
00000000dd601942
00000000542ffcaa
00000000861cf70a
000000008c1b0cf9
00000000bd2c05e9
0000000163688000
000000022018e47e
000000000005fffb
00000000fffb0004
000000007d8aff37
00000001376d7815
00000002281ca4a6
000000000056fff5
00000000f4fd0095
0000000005ff7832
0000000122da6ac8
0000000213c6ec44
000000009c087066
0000000047f7c2c1
0000000028c86e24
00000000248bd290
000000009b8c0dd4
0000000097cbdae1
000000004ec41747
0000000096440000
0000000067d8f70a
0000000056a33800
0000000014440ccd
0000000181fc8000
000000022aa470f0
000000000056fff5
000000001f4e0095
00000000552e59ba
0000000087962d41
000000000005fffb
00000000fffb0004
000000007d9e0058
00000000376d77fa
000000000056fff5
0000000059b10095
00000000fc0e35d7
00000000296a3cad
000000000005fffb
00000000fffb0004
000000007d9e0069
00000001376d77fa
000000021e58cc80
00000000699c6022
00000000a7e7ab7d
00000000aa044cc6
000000003557a4e2
00000000f2802cc3
0000000009c7ede6
000000007703e558
00000000a70c00bc
00000000bb48f70a
00000000eeb052af
00000000fb8bedf7
00000001acb88000
00000002117acc40
00000000278f9f3f
00000000cfabac33
0000000059839e14
000000009fdfbc1f
00000000438bf9a6
00000000db07e2ea
00000000a6d82368
0000000093d80000
0000000068f4f70a
000000000fe84800
000000003b93f333
000000011a188000
000000021a26ec00
000000009c3472d3
00000000c8ac3890
0000000073006fec
00000000e2c828dd
00000000ab780f8c
00000000da001605
00000000d92fda6c
0000000017280000
000000003b2cf70a
000000006b886800
00000000cda3f333
0000000117908000
000000021bd8cc31
000000004e33fd7e
0000000024c38006
00000000b503fe89
00000000be6388dd
00000000c7cbfdd5
00000000677fe973
00000000238018bd
000000008d77fdf7
00000000e9fcf70a
00000000ba1b02f5
00000000ae40012e
0000000143948000
f000000000000000
