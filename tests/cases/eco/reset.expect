2000000000000015
100000000f801e20
2000000000000055
100000008f802600
1000000000000623
2000000000000045
100000008f006e20
1000000000000603
2000000000000000
10000000156019b0
1000000080000144
1000000000000603
2000000000000041
100000009b8011a0
2000000000000085
100000000f0001a1
1000000000000603
2000000000000044
100000008e6091a0
f000000000000000
