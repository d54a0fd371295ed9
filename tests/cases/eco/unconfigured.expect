1000000000000283
1000000080000023
10000000000000e4
20000000000000dd
100000008d000001
2000000000000080
1000000000800009
10000000800000ec
2000000000000000
1000000015601560
1000000080000504
1000000000000584
20000000000000c4
1000000084400009
f000000000000000
