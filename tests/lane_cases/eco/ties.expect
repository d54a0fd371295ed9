1000eb0000640807
1001c00000a42739
1002a50000a25409
1003890000623601
1004220000b0160f
1005070001204783
f000000000000000
