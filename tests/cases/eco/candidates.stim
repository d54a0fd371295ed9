00000002230003c8
0000000068a8028f
000000001ccc028f
00000001786003d7
00000002269808d6
000000000005fffb
00000000fffb0004
000000007d9e0038
00000000376d77fa
000000000056fff5
00000000930f0095
0000000083cf4f64
000000018bb19bfa
0000000211acac80
000000007b00727e
0000000001d8393c
00000000763c6a85
00000000677c3563
00000000c5c8190d
000000008daffe1c
000000004bcfe8da
000000009a9003c0
000000000ad0f70a
000000007884399a
00000000228bfea0
00000001e3f08000
000000021254ec55
00000000e9b0416b
00000000fd7391fb
00000000d95c45d0
00000000e5d79f73
00000000f497fd81
000000005d97e300
0000000092d81f80
00000000da13fed6
00000000d800f70a
00000000562c3250
00000000a290089f
00000001bfac8000
000000021e1b4c7f
000000004017a129
000000007a9455f6
000000001ae3a0df
00000000f38047bd
0000000082cff829
000000001540218f
0000000086c7e645
00000000929801e7
00000000c830f70a
00000000358c3d76
000000009d8c0803
000000015b088000
0000000215286c05
0000000020b39b6d
000000005e984f2d
00000000d3279f85
00000000d40445ea
00000000b1a7ef74
0000000053a01d56
00000000b3dbf32c
00000000979ffce1
000000002cb8f70a
00000000dbac3b4a
00000000cda00313
0000000150f88000
000000021679ac4c
00000000a3004d1b
000000004dd0662c
00000000e1405432
000000004550544d
00000000ff5bf97d
000000001a4c2814
0000000088d7de70
00000000eb60001a
000000009308f70a
00000000e0903d11
00000000654befea
00000001cf588000
0000000219c58c13
000000004d445d4f
0000000048dc579f
00000000fc8854d6
00000000e46c53a9
0000000009c41820
0000000030300115
000000006753e6d0
0000000010c7ff2d
000000009088f70a
0000000027cc3c29
000000007c080132
0000000157288000
0000000216dd4cc0
00000000395fca22
000000009c738be3
0000000040efd7d0
00000000fb6f8fd6
00000000076be19a
000000002a0bffe6
0000000013ec1e78
000000000db8024a
00000000f598f70a
0000000059c83c89
000000005a8008e0
00000001b8a48000
f000000000000000
