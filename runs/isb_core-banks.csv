bank,request_nets,request_length_um,request_setup_ns,request_hold_ns,return_nets,return_length_um,return_setup_ns,return_hold_ns
0,220,17071,8.900,0.112,64,1309,1.662,2.928
1,159,12475,9.241,0.087,64,1324,1.710,2.916
2,236,17392,8.458,0.124,64,860,1.778,2.870
3,139,12354,8.566,0.105,64,1258,1.643,2.911
4,317,15960,8.141,0.100,64,1343,1.667,2.932
5,154,11646,8.536,0.089,66,2228,1.353,2.915
6,213,14652,7.974,0.121,64,1080,1.552,2.946
7,227,13280,8.464,0.088,65,1758,1.363,2.913
