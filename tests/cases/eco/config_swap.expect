2000000000000000
1000000015602d20
2000000000000040
100000008d805588
2000000000000084
10000000028005c9
2000000000000040
100000008d806d00
2000000000000030
1000000015005520
2000000000000053
1000000082601528
2000000000000011
1000000013e01548
200000000000004c
10000000802065a0
2000000000000030
100000000d2085c8
200000000000004f
1000000080602508
f000000000000000
