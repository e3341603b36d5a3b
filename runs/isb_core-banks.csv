bank,request_nets,request_length_um,request_setup_ns,request_hold_ns,return_nets,return_length_um,return_setup_ns,return_hold_ns
0,220,17071,8.899,0.112,64,1309,1.662,2.928
1,158,12474,9.237,0.116,64,1324,1.711,2.916
2,236,17392,8.458,0.125,64,860,1.778,2.870
3,134,12342,8.564,0.106,64,1258,1.649,2.910
4,317,15960,8.140,0.100,64,1343,1.667,2.932
5,150,11553,8.525,0.107,66,2228,1.363,2.914
6,213,14652,7.974,0.121,64,1080,1.552,2.946
7,227,13280,8.461,0.092,65,1758,1.363,2.913
