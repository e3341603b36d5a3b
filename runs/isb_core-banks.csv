bank,request_nets,request_length_um,request_setup_ns,request_hold_ns,return_nets,return_length_um,return_setup_ns,return_hold_ns
0,209,12688,8.959,0.099,64,1351,1.766,2.887
1,178,16719,7.440,0.109,64,1571,1.645,2.917
2,157,12661,8.591,0.114,64,812,1.947,2.819
3,141,12984,9.063,0.106,65,1336,1.507,2.917
4,207,14973,8.665,0.104,64,1327,1.962,2.813
5,157,10790,8.262,0.100,64,1973,1.644,2.918
6,232,12722,8.363,0.080,64,1119,1.735,2.891
7,162,9265,8.614,0.104,66,1912,1.271,2.928
