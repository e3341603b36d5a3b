bank,request_nets,request_length_um,request_setup_ns,request_hold_ns,return_nets,return_length_um,return_setup_ns,return_hold_ns
0,216,16785,8.687,0.099,64,1307,1.684,2.921
1,160,12453,9.148,0.105,64,1316,1.704,2.920
2,227,16530,8.797,0.093,64,865,1.799,2.864
3,157,12659,8.818,0.117,64,1261,1.661,2.908
4,330,17269,7.522,0.117,64,1345,1.693,2.914
5,182,12615,8.601,0.119,65,2162,1.431,2.912
6,215,12919,8.775,0.126,64,1080,1.537,2.956
7,154,12781,8.058,0.127,65,3969,0.591,2.917
