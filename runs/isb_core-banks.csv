bank,request_nets,request_length_um,request_setup_ns,request_hold_ns,return_nets,return_length_um,return_setup_ns,return_hold_ns
0,157,10301,8.908,0.123,64,1273,1.741,2.907
1,152,14738,8.946,0.110,64,1218,1.933,2.830
2,158,10520,8.914,0.117,64,944,1.758,2.880
3,205,15246,8.907,0.105,66,1621,1.355,2.964
4,157,13113,8.754,0.129,64,1509,1.751,2.908
5,257,16695,8.751,0.106,68,3144,1.204,2.908
6,215,8520,8.523,0.110,64,1082,2.062,2.606
7,297,9589,8.276,0.133,70,2988,1.365,2.909
