2000000000000000
10000000157dfc20
2000000000000040
10000000957ecc00
2000000000000015
100000000f9fd408
2000000000000040
10000000957ffc08
2000000000000000
10000000157ffc00
2000000000000055
1000000095c07b28
f000000000000000
