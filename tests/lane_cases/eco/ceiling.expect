1001510001861c79
100278000022007f
1003a9000022007f
1004ed000032007f
10063a000166037f
10077f0001761c79
1008cb0001861c79
100a020001861c79
100b490001861c79
100cb6003ff40079
100e37003fe40079
100f8e001f440079
1010f40000640079
1012720000220cf9
1013d80000220cf9
1015330000320cf9
1016b4003ff40079
1017a50000c80d67
1018910000640067
1019990000c80d67
101adb000022007f
101c200001861c79
101ddc0001761c79
f000000000000000
