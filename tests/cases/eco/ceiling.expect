200000000000003c
100000000700c460
200000000000007f
1000000080001460
200000000000003f
1000000000001468
200000000000007f
1000000080001c68
200000000000003f
1000000000c0b468
200000000000007c
100000008700bc68
200000000000003c
100000000700c460
200000000000007c
100000008700c460
200000000000003c
100000000700c460
200000000000007c
10000000801ffc08
200000000000003c
10000000001ff428
200000000000007c
10000000800fa428
200000000000003c
10000000000fa428
200000000000007c
1000000080003428
200000000000003c
1000000003201428
200000000000007c
1000000083201428
200000000000003c
1000000003201c28
1000000080000022
200000000000003c
10000000001ffc08
2000000000000073
1000000083406368
2000000000000033
1000000000003368
200000000000007f
1000000080001468
200000000000003c
100000000700c460
200000000000003c
100000000700bc60
f000000000000000
