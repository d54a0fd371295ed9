20000000000000bd
1000000024c006a1
2000000000000077
1000000083805e88
200000000000008c
1000000009600689
2000000000000050
100000008d009688
2000000000000091
100000000d000689
2000000000000051
1000000093e01680
20000000000000bc
1000000004800689
200000000000005c
100000008da07688
f000000000000000
