10014d0006aa10a8
1002c0000b4e1626
1004420014220b08
1005d4000ece0586
10073e00057e6f20
1008fa000ae66ce0
100a6c0000244de3
100c2600002807e7
100d0800003a1421
f000000000000000
