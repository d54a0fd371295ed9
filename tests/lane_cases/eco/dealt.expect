1004600000b26009
1008b90000c44a99
100d130000b24b19
101164000144019f
10135c0000880a09
1015210001b2019f
1017840000c24b03
f000000000000000
