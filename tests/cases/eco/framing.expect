2000000000000003
1000000006608ca0
2000000000000050
1000000092407138
200000000000009d
100000001ac00131
1000000080000002
200000000000000d
100000000d205100
1000000080000002
2000000000000001
1000000010208c80
1000000080000002
2000000000000001
100000001b802c80
2000000000000075
100000008f0037d8
2000000000000080
10000000030007d9
20000000000000f7
10000000854007c1
200000000000003f
1000000000004498
1000000080000002
200000000000000d
100000000e60a488
1000000080000002
200000000000001c
1000000001a017e0
1000000080000032
200000000000001c
100000000a607480
1000000080000002
1000000000000002
1000000080000002
2000000000000010
100000000c408480
1000000080000002
1000000000000002
20000000000000cd
100000009a4007c1
200000000000000d
1000000012c01ff0
200000000000004d
1000000091e01c80
f000000000000000
