000000022700434e
000000005aec028f
000000006be4028f
00000001f99003d7
00000002246848f3
000000000005fffb
00000000fffb0004
000000007d9effd8
00000000376d77fa
000000000056fff5
000000007c4f0095
0000000096fe6d6c
00000001095d1373
000000021557ac37
00000000e4886846
00000000f6b84a3d
00000000f9986489
000000005fb43ff1
000000007094102d
000000009f640e4b
00000000a563e188
00000000bdd00187
000000004fe8f70a
00000000dd33d5de
000000006677f865
0000000111648000
000000021319ac0f
00000000222f8fc7
00000000097c3d90
000000000eef9253
000000005cbc2e8e
00000000eca3f150
000000007fa42465
000000004c6fea3f
000000004bb7fc6f
0000000019d0f70a
00000000d3f7d2d1
00000000c56c0be3
0000000144288000
0000000214d98c31
0000000010c04dfc
000000003d0c6580
00000000f4704b5f
00000000ac6c5c47
000000009e300bcb
00000000868410d5
000000001bd3e368
000000001124039b
00000000e128f70a
00000000d6f7d86a
000000002343faf6
000000013cc08000
0000000218044c1d
00000000beffdf8c
00000000a26c7bd1
000000009047f85a
00000000ca3876e7
0000000099ffceaa
00000000e8bc2a17
00000000e6b0073d
00000000f63400d8
00000000dfe0f70a
000000009fb3ddb7
00000000170be9ef
00000001ff748000
f000000000000000
