# written by scripts/drc_windows.py from 23 drc runs on final.def; windows as column:row of 20 x 13, from the lower left
seed,windows,new,so_far,drc,reached
0,52,52,52,"pass, 0 markers",0:6 1:0 2:9 3:2 3:5 3:7 3:9 3:10 4:9 4:11 4:12 5:4 5:5 6:12 7:7 7:9 8:2 8:6 8:10 8:11 9:6 9:10 9:11 9:12 10:1 10:2 10:4 10:10 11:8 12:7 12:10 12:11 13:4 13:5 13:6 13:9 14:2 14:6 14:8 14:10 15:1 15:2 15:6 15:8 15:9 16:5 16:7 16:12 17:5 17:6 17:10 19:0
11598,52,44,96,"pass, 0 markers",1:5 2:4 3:0 3:3 4:1 4:10 5:1 5:2 5:10 6:1 6:6 6:9 7:7 8:3 8:5 8:6 8:7 8:8 9:1 9:4 9:5 9:8 9:11 10:0 10:6 11:1 11:6 11:10 11:11 12:5 12:7 12:9 13:5 13:7 14:1 14:2 14:3 14:4 14:5 14:8 14:11 15:4 15:8 16:4 16:6 16:8 16:11 17:4 17:8 18:0 18:3 18:4
1163,52,28,124,"pass, 0 markers",0:12 1:2 3:3 3:7 4:1 4:6 4:7 4:11 4:12 5:0 6:0 6:3 6:8 6:11 7:0 7:5 7:7 7:9 7:10 7:11 7:12 8:5 8:7 9:1 9:3 9:6 9:8 9:11 9:12 10:4 10:5 10:9 10:11 11:5 11:6 11:10 11:11 12:1 12:8 12:9 13:8 14:2 14:3 14:4 14:8 15:0 15:3 15:5 15:7 16:5 16:10 17:11
124,52,20,144,"pass, 0 markers",1:3 1:4 1:7 2:0 2:6 3:7 3:11 4:4 4:6 4:12 5:2 5:7 5:10 6:7 6:10 6:11 7:9 8:5 8:10 9:3 9:4 9:7 9:11 10:7 10:8 10:10 11:6 11:7 11:10 11:11 12:5 12:11 12:12 13:3 13:5 13:9 13:10 14:0 14:1 14:4 15:0 15:1 15:5 15:6 15:7 15:9 15:11 16:3 16:5 16:10 16:11 16:12
17309,52,17,161,"pass, 0 markers",1:0 1:4 2:10 3:1 3:7 3:10 4:1 4:2 4:3 4:4 4:6 4:7 5:1 5:2 5:9 5:10 6:9 6:10 6:12 7:3 7:7 8:1 8:2 8:5 9:1 9:4 9:5 9:7 10:2 11:0 11:8 11:9 11:12 12:5 12:6 12:12 13:3 13:5 13:6 13:8 13:10 13:12 14:0 16:1 16:2 16:8 16:9 16:11 16:12 17:3 18:4 18:7
18062,52,12,173,"pass, 0 markers",0:5 1:6 1:10 2:7 3:2 3:3 3:9 3:10 4:1 4:2 4:3 4:4 4:8 4:9 4:11 4:12 5:2 5:5 5:9 6:0 6:9 6:12 7:4 8:4 8:7 8:11 9:3 9:5 10:1 10:5 10:6 11:1 11:2 11:4 11:8 12:5 12:6 12:9 12:11 14:5 14:10 15:3 15:7 15:11 16:5 16:6 16:10 16:12 17:5 18:2 18:5 18:11
1831,52,14,187,"pass, 0 markers",1:5 1:6 2:6 2:7 2:11 2:12 3:0 3:3 4:2 4:6 5:2 5:5 6:8 6:11 6:12 7:5 7:11 8:4 8:5 8:12 9:8 9:11 10:1 10:3 10:5 11:0 11:4 11:5 11:9 12:0 12:9 13:2 13:7 13:12 14:1 14:7 14:8 14:9 14:10 14:11 15:0 15:1 15:10 16:4 16:6 17:1 17:5 17:6 17:12 18:1 18:6 19:1
1861,52,11,198,"pass, 0 markers",0:9 1:1 1:6 2:1 2:5 3:3 3:5 4:2 4:3 4:5 5:1 5:2 5:3 5:10 6:5 6:12 7:5 7:6 8:3 8:10 9:2 9:4 9:5 9:8 10:0 10:2 10:10 11:5 11:9 11:10 11:11 12:7 13:5 13:6 13:9 13:12 14:0 14:5 14:9 14:11 15:1 15:3 15:9 15:10 15:12 16:4 16:8 16:9 16:11 17:6 17:9 17:11
2279,52,12,210,"pass, 0 markers",0:4 1:8 3:1 3:5 3:6 3:9 4:6 5:1 5:10 5:12 6:3 6:4 6:6 6:10 7:8 7:10 8:5 8:6 8:10 9:0 9:2 9:4 9:5 9:8 9:11 9:12 10:0 10:8 11:3 11:10 12:4 12:9 12:12 13:0 13:1 13:2 13:8 14:0 14:3 14:4 14:5 15:1 15:2 15:11 16:1 16:4 16:6 16:12 17:11 18:0 18:5 19:3
2760,52,5,215,"pass, 0 markers",1:5 2:6 3:7 3:10 4:1 4:7 4:8 4:9 5:0 5:1 5:4 5:9 6:0 6:1 6:7 6:9 7:6 8:7 8:12 9:6 9:8 9:9 9:10 9:11 10:0 10:10 10:11 11:0 11:7 12:6 13:0 13:7 13:8 13:11 13:12 14:0 14:1 14:4 14:6 14:9 14:11 15:4 15:5 15:7 16:0 16:5 16:7 16:9 16:11 18:0 19:7 19:11
2844,52,7,222,"pass, 0 markers",0:7 2:7 3:6 3:12 4:1 4:2 4:3 4:8 4:9 4:10 5:0 5:2 5:6 6:2 6:4 6:5 6:7 6:9 6:10 7:7 7:10 7:11 7:12 8:8 9:0 9:1 9:5 9:6 9:10 9:11 9:12 10:1 11:6 11:7 11:9 11:12 13:4 13:7 15:1 15:2 15:7 15:9 16:1 16:2 16:3 16:4 17:0 17:7 17:10 17:12 18:6 18:8
3,52,4,226,"pass, 0 markers",0:8 1:4 1:6 3:2 3:6 3:10 4:4 4:6 4:7 4:10 4:12 5:5 6:2 7:9 7:12 8:0 8:3 8:4 8:6 8:7 8:10 8:11 9:8 9:10 9:12 10:1 10:10 10:12 11:4 11:5 11:6 11:8 12:5 12:7 12:8 13:12 14:0 14:2 14:8 14:9 14:11 14:12 15:4 15:9 15:10 16:1 16:6 16:8 16:12 17:4 17:5 17:11
336,52,2,228,"pass, 0 markers",0:1 1:5 1:6 1:11 2:0 2:6 2:7 3:5 3:11 3:12 4:1 4:2 4:4 4:12 5:7 5:9 6:0 6:4 7:5 8:0 8:2 8:3 8:11 9:6 10:5 10:6 10:8 10:9 10:10 11:6 11:7 11:9 11:10 12:5 12:6 13:3 13:5 13:8 13:10 14:0 14:4 14:12 15:1 15:3 15:4 15:8 15:11 16:2 16:4 17:7 17:9 18:5
3668,52,5,233,"pass, 0 markers",0:6 1:4 1:5 1:9 2:10 4:1 4:8 5:7 5:8 5:11 6:7 6:9 6:11 7:5 7:6 7:7 7:8 7:10 7:11 8:5 9:6 9:12 10:1 10:2 10:9 11:10 11:11 12:7 12:9 12:12 13:2 13:3 13:5 13:9 14:5 14:7 14:10 15:1 15:5 15:9 15:10 15:11 16:0 16:2 16:4 16:5 17:6 17:9 17:10 17:12 18:12 19:9
4706,52,2,235,"pass, 0 markers",1:4 2:8 3:3 3:4 3:6 3:11 4:2 4:3 4:5 4:6 4:7 5:2 5:3 5:5 5:7 5:9 6:7 7:4 7:5 7:8 7:9 8:4 8:6 8:8 9:0 9:2 9:4 10:1 10:3 10:9 10:11 11:0 11:2 11:5 11:7 11:11 12:4 13:0 13:1 13:6 13:8 13:11 14:1 14:4 14:7 15:11 15:12 16:3 16:4 16:9 16:10 18:5
5184,52,4,239,"pass, 0 markers",0:2 1:2 1:5 3:0 3:4 3:7 4:2 4:3 4:10 4:11 4:12 5:2 5:4 5:7 5:8 5:9 6:3 6:9 7:10 8:3 8:5 8:9 8:11 9:7 9:9 10:2 10:9 10:10 10:11 10:12 11:1 11:6 11:11 13:4 13:11 14:1 14:3 14:5 14:6 14:9 15:6 15:7 15:8 16:3 16:5 16:7 16:8 16:10 16:12 17:2 17:5 19:5
6111,52,5,244,"pass, 0 markers",1:1 1:2 2:3 3:7 4:0 4:1 4:2 4:4 4:12 5:1 5:3 5:7 6:4 6:12 7:6 7:7 8:1 9:1 9:3 9:5 9:6 9:7 9:8 9:9 9:10 9:12 10:1 10:9 10:11 10:12 11:9 11:12 12:2 12:7 13:0 13:1 13:2 13:5 14:1 14:4 14:5 15:1 15:5 15:12 16:5 16:6 17:5 17:10 18:3 18:5 19:6 19:8
631,52,0,244,"pass, 0 markers",1:0 1:6 1:7 2:6 3:4 4:0 4:2 4:3 4:7 4:8 4:11 5:1 5:3 5:5 5:6 5:12 6:2 6:5 7:6 7:12 8:5 8:6 8:7 8:8 8:12 9:5 9:10 10:5 10:8 10:10 10:11 11:7 11:8 11:9 11:10 12:5 13:6 13:7 13:9 13:11 14:9 14:12 15:0 15:1 15:2 15:5 15:8 15:10 16:11 17:7 17:11 18:5
8138,52,4,248,"pass, 0 markers",0:0 1:2 3:5 3:8 4:0 4:6 4:11 4:12 5:8 5:10 6:0 6:6 6:7 6:8 6:10 6:11 6:12 7:1 7:6 7:11 7:12 8:1 8:4 8:6 8:11 9:6 10:1 10:2 10:4 10:7 10:9 10:10 10:12 11:3 11:8 11:9 11:11 12:6 12:11 12:12 13:8 13:10 13:12 14:1 14:4 15:10 16:8 17:6 17:9 18:2 18:6 18:9
866,52,2,250,"pass, 0 markers",0:12 1:1 1:7 2:10 2:11 3:9 4:1 4:3 4:8 5:8 5:9 5:10 6:4 6:11 7:5 7:11 8:1 8:4 8:6 8:10 9:10 10:4 10:12 11:1 11:10 12:7 12:9 12:11 13:1 13:5 13:8 13:10 14:2 14:10 15:1 15:2 15:6 15:7 15:8 15:9 16:0 16:4 16:5 16:6 16:9 16:11 17:5 18:3 18:6 18:7 19:4 19:10
9642,52,4,254,"pass, 0 markers",0:3 1:2 1:4 1:5 3:3 3:5 3:6 3:9 3:12 4:2 4:3 4:11 4:12 5:0 5:2 5:3 5:4 5:5 5:12 6:0 6:5 6:9 6:12 7:2 7:6 7:9 8:2 8:3 8:11 8:12 10:1 10:10 11:2 11:7 11:8 11:10 12:12 13:9 13:11 14:6 15:0 15:6 15:11 15:12 16:1 16:6 16:8 16:9 16:10 18:3 19:2 19:12
986,52,3,257,"pass, 0 markers",0:11 1:5 1:6 1:12 2:6 2:7 3:6 3:12 4:0 4:1 4:3 4:7 5:6 5:7 6:3 6:5 8:3 8:5 8:11 9:6 9:10 9:11 10:1 10:2 10:4 10:11 11:3 11:5 11:8 11:12 12:3 12:4 12:7 12:8 12:9 13:6 13:12 14:5 14:9 14:11 15:2 15:3 15:6 15:12 16:0 16:5 16:7 16:8 17:9 17:11 18:5 18:6
9988,52,3,260,"pass, 0 markers",0:10 1:1 1:4 2:2 2:6 2:10 3:6 3:11 4:3 4:7 4:11 5:1 6:3 6:6 6:9 6:11 7:5 7:10 8:0 9:10 10:4 10:6 10:8 11:0 11:3 11:12 12:6 12:7 12:11 12:12 13:4 13:5 14:1 14:3 14:6 14:9 14:11 15:3 15:6 15:8 15:12 16:3 16:8 16:9 16:10 16:12 17:10 17:12 18:4 18:5 18:7 18:10
