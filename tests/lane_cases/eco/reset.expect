1000e800012c2920
1002080000b62389
1003170000541629
1004620000b45201
1006490000583381
10083c0001a62e8b
10092a00008454ab
100a1100003a1781
f000000000000000
