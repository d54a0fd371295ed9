1000c600007a0219
1001fc0000624b19
1003c2000164790b
10048c0000d600e7
1006c70000b43923
1007ef0000d8389b
1008da0000862379
1009b10001e0007f
f000000000000000
