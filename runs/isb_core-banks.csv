bank,request_nets,request_length_um,request_setup_ns,request_hold_ns,return_nets,return_length_um,return_setup_ns,return_hold_ns
0,296,9925,8.577,0.174,67,3209,1.367,2.939
1,158,7369,8.529,0.152,69,3855,1.251,2.910
2,302,10618,8.331,0.236,70,3784,1.173,2.920
3,172,12073,8.180,0.127,75,12440,1.157,2.881
4,202,9709,7.698,0.093,66,3121,1.158,2.948
5,191,14991,9.126,0.106,70,12608,0.952,2.914
6,160,9193,7.705,0.104,67,2571,1.396,2.944
7,151,11098,9.055,0.113,68,8079,1.263,2.873
