2000000000000000
1000000015601d60
2000000000000040
1000000095601d40
2000000000000010
1000000015c05540
2000000000000050
100000008f804d40
2000000000000010
100000000f804540
2000000000000050
100000008f803d40
2000000000000003
1000000003206548
2000000000000053
1000000083606580
2000000000000013
1000000002606540
2000000000000053
1000000082606580
2000000000000013
1000000002605d80
2000000000000053
1000000082604560
2000000000000013
1000000002604580
2000000000000053
1000000082603d80
200000000000009c
1000000000800589
200000000000005f
1000000081204580
200000000000001f
1000000000801580
200000000000005f
1000000081204580
2000000000000013
1000000002604580
2000000000000053
1000000082604580
2000000000000013
1000000002604580
2000000000000053
1000000082604580
f000000000000000
