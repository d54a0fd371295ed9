2000000000000000
100000001640cce0
2000000000000045
100000008f203cc8
200000000000000f
10000000006094c8
2000000000000050
100000008600d4c8
2000000000000000
10000000110064c8
2000000000000043
1000000081e0c4c8
2000000000000001
1000000027c04cc8
f000000000000000
