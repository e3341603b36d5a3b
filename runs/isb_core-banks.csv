bank,request_nets,request_length_um,request_setup_ns,request_hold_ns,return_nets,return_length_um,return_setup_ns,return_hold_ns
0,160,17385,8.745,0.104,64,1462,1.763,2.883
1,217,10494,8.742,0.113,65,1966,1.478,2.914
2,187,17771,7.817,0.126,64,934,1.722,2.881
3,221,11567,8.422,0.108,64,1182,1.662,2.912
4,135,15236,7.609,0.102,64,1370,2.019,2.765
5,136,11873,8.460,0.097,64,1682,1.667,2.903
6,173,14646,8.177,0.095,64,1201,1.725,2.891
7,155,9278,8.911,0.126,65,1575,1.549,2.913
