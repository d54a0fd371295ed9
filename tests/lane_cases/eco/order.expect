1000e40000000a08
1001cc0001065423
1003850000945903
1005410002fa1b00
1006010001581307
10076b0002384c39
10094f0000240a87
100b150000340927
100c0000002422a1
100cdb0001044ca2
f000000000000000
