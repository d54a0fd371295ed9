000000022a80b0a0
000000000005fffb
00000000fffb0004
000000007d9e0000
00000000376d77fa
000000000056fff5
000000001d9d0095
0000000020474254
00000000b22f128d
000000000005fffb
00000000fffb0004
000000007d9e0018
00000000376d77fa
000000000056fff5
000000002af10095
000000001bbd3228
00000001206b255f
0000000222680871
000000000005fffb
00000000fffb0004
000000007d9effd8
00000000376d77fa
000000000056fff5
000000007c4f0095
0000000096fe6d6c
00000001095d1373
000000022d0083df
000000001bbc051f
00000000255c03d7
0000000120001333
000000021254ccfc
000000002044089e
00000000128c7fb6
00000000b22c120b
00000000e50875c6
00000000a99bef14
000000006334225b
000000001387ee8d
000000000bfbff8b
00000000a474f70a
0000000038081a12
000000008d6ff2f3
00000001f8148000
000000022702e11a
00000001e0041333
0000000211f06c3c
00000000a920089e
0000000066f87fb6
00000000edd0120b
00000000d4d875c6
000000007767ef14
000000000ac4225b
00000000da8fee8d
00000000e1d7ff8b
000000003734f70a
000000003ad41a12
000000001157f2f3
00000001d1688000
000000022502e135
0000000130081333
0000000210516c3c
00000000937c089e
00000000fde87fb6
00000000683c120b
00000000cf3475c6
00000000e677ef14
000000005b9c225b
00000000f4cfee8d
00000000278fff8b
00000000af68f70a
00000000ce041a12
000000007bb7f2f3
000000012cf48000
000000022b0201ad
00000001f00c1333
000000021bb10c7c
00000000f37c089e
0000000085e47fb6
000000003204120b
00000000c70075c6
000000009d5fef14
000000005450225b
00000000dd23ee8d
000000007443ff8b
0000000045b8f70a
00000000ecd01a12
00000000f2dbf2f3
00000001a19c8000
0000000225026179
0000000190581333
000000021d24cc7c
00000000bf28089e
0000000082587fb6
000000004ad4120b
00000000c09475c6
000000000567ef14
000000001d74225b
000000009ca7ee8d
00000000442fff8b
00000000ec70f70a
00000000f4641a12
000000003577f2f3
00000001aaf08000
000000022d022105
00000001905c1333
000000021005cc7c
000000007550089e
0000000005407fb6
00000000b2f4120b
00000000507875c6
00000000e7afef14
00000000a1d8225b
00000000cb5bee8d
00000000f7bbff8b
0000000059f4f70a
0000000057ec1a12
00000000e6b7f2f3
00000001ff8c8000
00000002290241d0
0000000160601333
0000000210d1ac3c
000000006668089e
00000000828c7fb6
00000000c250120b
00000000694875c6
00000000cafbef14
00000000271c225b
00000000e8ebee8d
000000002817ff8b
000000008ef8f70a
000000002eb01a12
00000000eabff2f3
0000000119988000
00000002290261be
00000001e0641333
000000021aadec3c
000000004b20089e
00000000de487fb6
000000007f44120b
0000000006ac75c6
000000004773ef14
00000000b3a0225b
0000000053d3ee8d
0000000029bfff8b
00000000179cf70a
000000004da01a12
0000000012cbf2f3
00000001a96c8000
0000000221020148
000000016ffc1333
000000021d7a6cbc
0000000008d8089e
00000000a7f07fb6
00000000bd40120b
00000000e91c75c6
000000003e37ef14
00000000a02c225b
000000000d03ee8d
00000000705bff8b
00000000edb0f70a
00000000a2201a12
00000000fcd3f2f3
00000001bc408000
0000000215fa0cfd
0000000068f47f58
000000003a000cee
0000000099bc76a9
00000000e7fc0abf
000000002a741b86
00000000b88ff6c5
000000008d3fedb2
00000000473ffca4
0000000083bcf70a
0000000062080692
00000000ba93fedd
00000001142c8000
000000022102a11b
00000001f0141333
00000002210241f0
000000019ff81333
000000021e21ac3d
000000009fd87f58
00000000d2c40cee
00000000d70476a9
000000001f1c0abf
0000000012741b86
00000000cf8bf6c5
00000000888fedb2
00000000ea23fca4
00000000569cf70a
00000000c2800692
00000000a2affedd
000000018e748000
00000002290281da
00000001f7d01333
0000000217344c7d
00000000fae87f58
00000000a9cc0cee
00000000873c76a9
00000000e6b80abf
000000009f301b86
00000000ac47f6c5
000000007773edb2
00000000937bfca4
00000000e36cf70a
0000000031100692
00000000e86bfedd
000000018c088000
000000022f00e226
000000000000051f
00000001000003d7
000000021e006cfd
0000000073547f58
00000000faf40cee
0000000087a476a9
0000000098100abf
000000001a4c1b86
00000000b0fff6c5
00000000b803edb2
00000000767ffca4
000000001820f70a
00000000a0500692
00000000937bfedd
000000018a548000
00000002290003a2
0000000087d0051f
0000000028dc03d7
0000000160181333
0000000211b70c3d
00000000e9d87f58
0000000046740cee
00000000508476a9
00000000c05c0abf
0000000019141b86
00000000c327f6c5
000000007ec7edb2
000000004eb3fca4
000000001734f70a
000000008c6c0692
000000005a3ffedd
000000017ae88000
000000022702c109
0000000100041333
000000021f09acfd
0000000041b07f58
00000000a7780cee
00000000bed476a9
0000000047180abf
00000000a0181b86
00000000c6aff6c5
00000000d59bedb2
0000000096d3fca4
0000000078dcf70a
0000000052280692
0000000046dffedd
0000000132508000
00000002270281fa
0000000170081333
0000000218bb4cfd
000000007a007f58
000000009fd80cee
00000000659076a9
00000000ff600abf
00000000e5741b86
000000007d73f6c5
000000000a4bedb2
00000000ab77fca4
00000000a888f70a
0000000051280692
000000006303fedd
0000000146dc8000
000000022302e16b
00000001200c1333
0000000217dc6cfd
0000000006547f58
00000000e4f40cee
0000000033a076a9
0000000003180abf
00000000ec2c1b86
000000000c5ff6c5
0000000062b7edb2
000000007527fca4
000000003f08f70a
00000000a9380692
000000006fcbfedd
0000000173548000
00000002270241b9
0000000190001333
000000021fffeb7d
00000000eb947f58
0000000020d00cee
00000000821476a9
0000000006700abf
0000000065981b86
00000000e0f7f6c5
00000000666bedb2
00000000f217fca4
0000000027c8f70a
00000000bfa00692
00000001842ffedd
0000000217e38c3d
0000000067b47f58
0000000080f00cee
00000000a3e076a9
000000005d280abf
000000009db41b86
00000000ec8ff6c5
000000003073edb2
000000008f93fca4
00000000e180f70a
0000000064200692
0000000019ebfedd
0000000196148000
000000022900e3b9
000000007674028f
00000000f084028f
00000001300003d7
000000021ae8acf7
0000000052fc6846
00000000e4e44a3d
0000000040ac6489
00000000bff43ff1
0000000062d8102d
0000000070d00e4b
000000002fc3e188
000000007e9c0187
000000000a8cf70a
000000007f67d5de
00000000939bf865
000000014b2c8000
00000002210221d4
00000001002403d7
000000021ea30cb7
0000000004806846
00000000bf2c4a3d
00000000ad846489
000000000a703ff1
0000000041d4102d
0000000078880e4b
00000000b66fe188
000000007c580187
00000000092cf70a
000000008ea7d5de
0000000095cbf865
0000000134e08000
0000000227006381
00000000b0a8051f
000000003b1803d7
00000001d0081333
000000021c56acbc
0000000096dc089e
0000000011c47fb6
00000000d448120b
00000000c5e475c6
00000000b8bbef14
000000001b6c225b
0000000041b3ee8d
00000000a027ff8b
000000009accf70a
000000006ec81a12
00000000debbf2f3
0000000197f48000
3000000000000016
1000a00000000003
0000000220801077
000000000005fffb
00000000fffb0004
000000007d9e0000
00000000376d77fa
000000000056fff5
000000001d9d0095
0000000020474254
00000000b22f128d
000000000005fffb
00000000fffb0004
000000007d9e0018
00000000376d77fa
000000000056fff5
000000002af10095
000000001bbd3228
00000001206b255f
00000002266888aa
000000000005fffb
00000000fffb0004
000000007d9effd8
00000000376d77fa
000000000056fff5
000000007c4f0095
0000000096fe6d6c
00000001095d1373
0000000225002394
0000000015dc051f
0000000091d803d7
0000000160001333
000000021a11ac7c
000000006e14089e
0000000075947fb6
00000000db58120b
000000001b2c75c6
000000007bc7ef14
00000000fdf8225b
00000000c0afee8d
000000004607ff8b
0000000039b8f70a
0000000041c81a12
00000000b283f2f3
0000000149108000
000000022f020178
00000001d00c1333
000000021cf60c3c
000000007cc8089e
00000000a6647fb6
00000000e7f0120b
000000006c7075c6
00000000b937ef14
000000009fc8225b
00000000e8fbee8d
0000000022afff8b
00000000625cf70a
000000007e3c1a12
0000000095d3f2f3
00000001ba508000
100fa00000000005
000000022880f079
000000000005fffb
00000000fffb0004
000000007d9e0000
00000000376d77fa
000000000056fff5
000000001d9d0095
0000000020474254
00000000b22f128d
000000000005fffb
00000000fffb0004
000000007d9e0018
00000000376d77fa
000000000056fff5
000000002af10095
000000001bbd3228
00000001206b255f
000000022a68687b
000000000005fffb
00000000fffb0004
000000007d9effd8
00000000376d77fa
000000000056fff5
000000007c4f0095
0000000096fe6d6c
00000001095d1373
000000022100a3dc
000000000bdc051f
0000000042c803d7
00000001905c1333
000000021ec1ecfc
0000000055bc089e
00000000b99c7fb6
00000000c268120b
000000003d0475c6
00000000e4abef14
000000006ef8225b
000000003f87ee8d
000000005577ff8b
000000005ae4f70a
0000000063dc1a12
000000008747f2f3
0000000151248000
f000000000000000
