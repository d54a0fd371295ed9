200000000000003f
1000000000002a60
200000000000007f
10000000800022a0
200000000000003f
1000000000004280
2000000000000073
1000000081e01a58
10000000000002ec
2000000000000073
1000000081e01ae0
2000000000000033
1000000001e02240
2000000000000073
1000000081e01ac0
f000000000000000
