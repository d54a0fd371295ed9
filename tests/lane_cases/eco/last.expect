100070000016550a
10017900003c31e1
1002b000012a5609
10033b00005649f9
1003990001083d02
1003f80003c60398
10046100049611f8
1004d70000385601
1005340000880099
f000000000000000
