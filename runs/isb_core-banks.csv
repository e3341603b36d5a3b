bank,request_nets,request_length_um,request_setup_ns,request_hold_ns,return_nets,return_length_um,return_setup_ns,return_hold_ns
0,236,12992,8.189,0.204,66,3162,1.382,2.955
1,222,10252,9.226,0.103,72,8927,1.183,2.958
2,166,13826,8.014,0.097,68,3688,1.312,2.940
3,160,14136,9.100,0.085,82,18487,1.140,2.942
4,158,9962,8.855,0.119,67,3834,1.246,2.944
5,237,16159,8.703,0.118,80,15428,0.864,2.908
6,159,10673,8.856,0.112,67,3148,1.371,2.950
7,158,10374,8.935,0.145,68,7340,1.318,2.907
