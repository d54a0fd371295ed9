000000022100e312
00000000f488028f
000000009150028f
00000001c7e403d7
0000000228c04866
000000000005fffb
00000000fffb0004
000000007d9c0089
00000000376d77fd
000000000056fff5
00000000f3a50095
0000000062422c97
000000019d31735a
000000021b71ec55
0000000019d0348a
00000000654c74b9
000000006b3c222a
0000000049a07225
0000000057382715
00000000a3cbf98e
0000000002afdf61
0000000081e000d7
000000008c78f70a
000000007a6883e6
00000000c8d0117b
00000001353c8000
0000000215e0ecd5
00000000a937a51d
00000000b23c5a22
00000000bdbba387
000000007d884b22
0000000093bbfb00
00000000c6fc21b2
000000008f2fe350
000000008a5001e9
00000000f69cf70a
00000000af4089f2
000000000cf80e81
0000000133d88000
0000000216a70c55
000000003bec424e
0000000005706d7d
00000000bee0484f
000000007fd05eb2
00000000c567fa8b
1000000000000004
000000022300620c
000000000000028f
000000010000028f
0000000223028128
00000001002403d7
0000000220c04848
000000000005fffb
00000000fffb0004
000000007d9c0089
00000000376d77fd
000000000056fff5
00000000f3a50095
0000000062422c97
000000019d31735a
000000021cd26c15
00000000f1f8424e
0000000052186d7d
0000000071b8484f
0000000003345eb2
000000009cf3fa8b
00000000709c2315
00000000f38be25d
00000000dcb00000
000000005188f70a
00000000b3d48800
000000009b73f333
000000013dbc8000
000000022100e3b4
0000000091b4028f
000000005560028f
0000000141c803d7
0000000210738c15
0000000091c076d8
00000000cb7fd075
000000008ed06ab3
00000000a66fcafb
00000000bea4213a
000000004477f4a9
000000007483ea1c
0000000078000021
000000002674f70a
000000005ef086b5
00000000dd23f5d7
0000000172848000
3000000000000004
1000a00000000003
0000000211940c95
000000005bac424e
00000000e1186d7d
000000000c64484f
0000000018645eb2
00000000ab47fa8b
0000000054082315
00000000466fe25d
000000001f780000
000000009988f70a
000000002ca48800
00000000a5d3f333
00000001dd508000
0000000224283088
000000000005fffb
00000000fffb0004
000000007d93ff57
00000000376d7809
000000000056fff5
00000000136c0095
00000000dae112b1
1000000000000006
0000000020280864
000000000005fffb
00000000fffb0004
000000007d97ff67
00000000376d7803
000000000056fff5
0000000097fc0095
000000001c19dc24
0000000147f454a1
000000022b006375
000000008324028f
00000000c130028f
000000018c8403d7
0000000226302849
000000000005fffb
00000000fffb0004
000000007d97ff67
00000000376d7803
000000000056fff5
0000000097fc0095
000000001c19dc24
0000000147f454a1
0000000211e9acc0
00000000f4107b48
00000000d2ac226f
00000000a3207633
00000000d2380eff
00000000bb881441
000000002fc01808
00000000bcebd3b6
00000000408ffe92
00000000e134f70a
00000000be736c15
00000000dbb3ec41
000000016f688000
000000021455ac40
00000000215016e7
0000000086378211
0000000091fc21ca
00000000140b8dbf
00000000f94bed8a
0000000054efeccd
000000007c9c25a5
00000000a35c0000
00000000d320f70a
0000000004cf5800
00000000c0900ccd
000000016be88000
00000002107b8cc0
00000000941818a9
000000003a887d9a
00000000fd9805ce
000000002be87701
00000000ad14257c
0000000089bc0176
000000006497d90d
000000003f37fd4a
00000000ccc4f70a
00000000e3fb632a
00000000ec200f7b
0000000193f08000
1001400000000005
0000000218dc4cd5
00000000f710424e
000000004bb86d7d
00000000a77c484f
000000009d445eb2
00000000d4e3fa8b
00000000bb242315
00000000b5c7e25d
00000000c3b80000
00000000367cf70a
000000003f408800
00000000cb13f333
00000001109c8000
3000000000000008
5000000000000001
000000022900c304
000000008468028f
00000000c998028f
00000001c10803d7
000000022830c8c0
000000000005fffb
00000000fffb0004
000000007d97ff67
00000000376d7803
000000000056fff5
0000000097fc0095
000000001c19dc24
0000000147f454a1
0000000214df8c41
00000000fdd79730
000000006f4fb687
0000000048039777
000000003bc7c6d4
00000000b127f65e
00000000fabfe4cc
00000000c84c24d3
000000001a9ffe87
00000000ff30f70a
0000000066db68ae
00000000039bf095
000000016bb48000
0000000217820c95
000000008788424e
0000000009a86d7d
00000000a4c4484f
00000000e7a45eb2
0000000066e7fa8b
1000000000000004
0000000229004324
000000001af8028f
00000000013c028f
00000001324c03d7
000000022830a8db
000000000005fffb
00000000fffb0004
000000007d97ff67
00000000376d7803
000000000056fff5
0000000097fc0095
000000001c19dc24
0000000147f454a1
00000002148eec15
000000005ae7a499
000000000d90599b
00000000e4bbaa8c
00000000a7145308
000000002cdfece1
0000000021b41aff
00000000c523f81b
00000000e853fe9a
00000000abf4f70a
000000005c93689d
00000000322c01f1
00000001627c8000
000000021ab62c9d
000000003a78716d
00000000ceebc4ae
00000000050468ea
000000004493c788
00000000f69419da
00000000d79fe9f9
000000004ad7fc2c
000000001510028f
000000002984f70a
00000000e39b6398
000000006dc4000c
00000001a2f88000
1001400000000005
00000002145d8cd5
000000009be0424e
00000000fa1c6d7d
000000009f9c484f
000000005a185eb2
00000000ff63fa8b
000000008d402315
00000000c36fe25d
000000005b040000
00000000932cf70a
00000000b4388800
000000009087f333
0000000118b88000
300000000000000b
5000000000000000
00000002270003bd
000000008550028f
000000008680028f
00000001e0dc03d7
0000000228306887
000000000005fffb
00000000fffb0004
000000007d97ff67
00000000376d7803
000000000056fff5
0000000097fc0095
000000001c19dc24
0000000147f454a1
0000000210224cd7
0000000037fbab2b
00000000cc445fda
000000006d5fa1a5
0000000017a448c1
00000000d6980a77
00000000858c2785
00000000648fce00
00000000afc80168
000000001facf70a
00000000c0cb6a9b
00000000c3f81378
00000001c4d88000
f000000000000000
