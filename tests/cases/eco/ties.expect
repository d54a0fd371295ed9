2000000000000033
1000000003406360
200000000000004f
1000000085807b48
2000000000000031
100000000f207b48
2000000000000041
100000008e804348
f000000000000000
