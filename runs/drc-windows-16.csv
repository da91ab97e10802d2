# written by scripts/drc_windows.py from 25 drc runs on final.def; windows as column:row of 20 x 13, from the lower left
seed,windows,new,so_far,drc,reached
0,52,52,52,"pass, 0 markers",0:6 1:0 2:9 3:5 3:7 3:8 3:9 3:10 4:9 4:11 4:12 5:4 6:9 6:12 7:9 8:2 8:6 8:9 8:10 8:11 9:6 9:10 9:11 9:12 10:1 10:2 10:4 10:10 11:8 12:7 12:10 12:11 13:4 13:5 13:6 13:9 14:2 14:6 14:8 14:10 15:1 15:2 15:6 15:8 15:9 15:10 16:5 16:7 16:12 17:6 17:10 19:0
1,52,37,89,"pass, 0 markers",1:2 1:6 2:6 2:7 2:8 2:9 3:8 4:2 4:6 4:9 4:11 5:1 5:11 6:6 6:8 6:9 6:10 7:4 8:4 8:6 8:7 8:10 8:11 9:0 9:2 9:3 9:9 10:1 10:8 10:9 11:2 11:5 12:6 12:7 12:9 13:0 13:2 13:4 13:7 14:5 14:6 14:7 14:8 14:11 15:1 15:3 15:10 16:10 17:8 17:11 18:3 18:5
2,52,30,119,"pass, 0 markers",1:2 2:5 2:11 3:2 3:3 3:8 3:10 4:1 4:4 4:7 4:9 4:10 5:8 5:12 6:0 6:3 6:5 6:6 7:8 8:10 8:11 9:0 9:5 9:6 9:10 10:5 10:11 11:6 11:7 11:8 11:12 12:5 12:7 12:10 13:6 13:9 14:0 14:2 14:10 15:3 15:9 15:11 16:2 16:5 16:9 16:11 17:7 18:1 18:5 18:6 18:7 19:0
3,52,21,140,"pass, 0 markers",0:8 1:4 1:6 3:2 3:6 3:10 4:4 4:6 4:7 4:10 4:12 5:5 6:2 7:9 7:12 8:0 8:3 8:4 8:6 8:7 8:10 8:11 9:8 9:10 9:12 10:1 10:10 10:12 11:4 11:5 11:6 11:8 12:5 12:7 12:8 13:12 14:0 14:2 14:8 14:9 14:11 14:12 15:4 15:9 15:10 16:1 16:6 16:8 16:12 17:4 17:5 17:11
2616,52,28,168,"pass, 0 markers",1:3 1:4 1:7 1:9 3:0 3:4 4:3 4:5 4:7 4:8 4:11 5:0 5:2 5:3 5:6 5:8 6:1 6:7 6:10 7:5 7:11 7:12 8:1 8:9 9:1 9:5 9:7 9:8 9:10 11:0 11:1 11:8 11:11 12:10 13:1 13:11 14:1 14:4 14:7 14:10 14:11 15:3 15:8 15:11 16:3 16:5 16:9 16:11 17:4 18:1 18:4 19:0
7677,52,20,188,"pass, 0 markers",0:4 1:2 1:4 2:10 3:8 3:9 3:11 4:9 4:11 5:1 5:2 5:7 5:9 5:11 6:8 6:11 7:5 8:5 9:6 9:9 9:11 10:3 10:6 10:7 10:10 11:1 11:2 11:3 11:7 11:9 11:10 11:11 12:9 12:11 13:10 13:11 14:1 14:3 14:7 14:10 15:0 15:5 15:9 15:11 15:12 16:4 16:10 17:8 18:1 18:3 18:5 19:6
16566,52,14,202,"pass, 0 markers",0:1 1:1 1:4 1:5 2:7 3:7 3:9 3:10 4:1 4:2 4:10 5:2 5:5 5:6 5:9 5:10 5:11 5:12 6:1 6:5 7:5 7:6 7:10 7:11 7:12 8:0 8:12 9:5 9:10 10:5 10:7 10:9 11:2 12:0 12:6 12:10 12:11 12:12 13:8 14:11 15:1 15:3 15:6 15:8 16:0 16:7 16:11 17:6 17:9 18:2 18:6 18:8
2597,52,9,211,"pass, 0 markers",1:6 1:12 2:4 2:7 2:9 2:10 3:1 3:10 3:12 4:1 4:4 4:5 4:6 4:10 5:6 6:4 6:6 6:10 7:5 7:9 7:11 8:8 8:10 8:11 9:0 9:7 9:8 9:9 9:10 9:12 10:4 10:6 10:8 11:2 11:9 11:12 12:4 12:8 12:11 13:12 14:1 14:5 14:7 15:0 15:3 15:9 16:1 17:6 17:12 18:0 18:2 18:5
6452,52,7,218,"pass, 0 markers",0:0 1:4 1:6 2:7 2:8 3:0 3:11 4:0 4:1 4:4 4:8 4:11 5:3 5:9 6:1 6:9 6:10 7:7 9:0 9:1 9:2 9:4 9:5 9:8 10:0 10:1 10:4 10:5 10:7 11:2 11:9 11:10 12:5 12:6 12:12 13:1 13:3 13:6 13:8 13:10 14:5 14:8 14:9 14:11 15:1 15:5 16:0 16:7 16:8 17:12 18:6 19:10
3538,52,4,222,"pass, 0 markers",1:8 2:6 3:5 3:6 3:7 3:10 4:0 4:3 4:6 4:7 4:8 4:11 5:1 5:6 5:10 6:0 6:4 6:12 7:3 7:9 7:12 8:7 8:11 9:5 9:10 9:11 10:1 10:2 10:3 10:4 10:11 12:6 12:8 12:9 12:10 13:4 13:7 14:1 14:7 14:8 14:10 15:2 15:3 15:4 15:7 15:8 15:11 16:7 16:12 17:9 18:2 19:5
10397,52,4,226,"pass, 0 markers",1:1 1:3 1:4 2:6 2:11 3:10 3:11 4:1 4:2 4:9 5:5 5:8 5:11 6:0 6:1 6:11 7:2 7:10 8:10 8:11 9:5 9:9 10:0 10:2 10:6 10:8 10:10 11:1 11:5 12:5 12:8 12:9 12:11 13:0 13:1 13:9 14:7 14:8 14:10 15:2 15:4 15:7 15:9 16:0 16:1 16:7 17:1 17:5 18:4 19:4 19:10 19:12
10520,52,4,230,"pass, 0 markers",1:2 2:5 2:12 3:4 4:1 4:6 4:9 4:12 5:1 5:2 5:6 5:9 5:10 5:12 6:1 6:11 7:1 7:7 7:10 7:12 8:10 8:11 8:12 9:1 9:6 9:9 10:0 10:4 10:6 10:9 10:10 11:0 11:6 11:7 11:8 11:10 12:10 12:11 12:12 13:4 14:4 14:5 14:12 15:2 15:4 15:5 15:9 17:3 17:11 18:4 18:5 19:3
15477,52,4,234,"pass, 0 markers",0:2 1:1 2:5 3:4 4:2 4:6 4:9 5:6 5:9 5:11 5:12 6:4 6:10 6:11 8:4 8:6 8:9 9:2 9:9 9:10 10:1 10:4 10:8 10:11 10:12 11:3 11:12 12:9 12:11 12:12 13:11 14:0 14:4 14:6 14:8 14:10 14:12 15:2 15:4 15:6 15:9 15:12 16:0 16:2 16:9 16:12 17:9 17:10 18:11 19:0 19:2 19:7
878,52,3,237,"pass, 0 markers",0:3 1:1 2:2 2:6 3:3 3:4 3:7 3:11 4:4 4:9 4:11 5:2 5:11 6:1 6:6 6:10 6:11 6:12 7:5 7:8 8:6 8:7 9:2 9:5 9:6 9:11 10:2 10:10 10:11 10:12 11:0 11:11 12:5 12:11 13:2 13:3 13:4 13:7 13:10 14:0 14:4 14:11 14:12 15:2 15:4 15:5 15:6 15:9 16:0 16:11 18:6 19:11
1163,52,3,240,"pass, 0 markers",0:12 1:2 2:9 3:3 3:5 3:7 4:1 4:6 4:12 5:0 6:0 6:3 6:8 6:11 7:0 7:5 7:7 7:9 7:10 7:11 7:12 8:7 9:1 9:3 9:6 9:8 9:11 9:12 10:4 10:5 10:9 10:11 11:5 11:6 11:10 11:11 12:1 12:8 12:9 13:8 14:2 14:3 14:4 14:8 15:0 15:3 15:5 15:7 16:5 16:10 17:11 18:7
6111,52,3,243,"pass, 0 markers",1:1 1:2 2:3 3:7 3:10 4:0 4:1 4:2 4:4 5:1 5:7 6:4 6:12 7:6 7:7 8:1 9:1 9:3 9:7 9:8 9:9 9:10 9:12 10:1 10:4 10:6 10:9 10:11 10:12 11:9 11:12 12:2 12:7 13:0 13:1 13:2 13:4 13:5 14:1 14:4 14:5 15:1 15:5 15:12 16:5 16:6 17:5 17:10 18:3 18:5 19:6 19:8
7843,52,3,246,"pass, 0 markers",1:3 1:10 2:7 3:0 3:8 4:3 4:8 4:11 5:6 5:8 5:11 6:1 6:5 6:7 6:8 6:9 7:5 7:7 8:6 9:1 9:2 9:5 9:7 9:10 9:11 10:3 10:4 10:6 10:7 10:8 10:12 11:5 11:8 11:11 12:3 12:12 13:3 13:6 13:7 13:11 14:2 14:5 14:6 14:8 15:1 15:5 15:10 16:2 16:8 16:9 17:0 18:3
20381,52,3,249,"pass, 0 markers",1:0 1:5 2:0 2:1 3:0 3:9 4:0 4:2 4:11 5:2 5:11 5:12 6:5 7:5 7:8 8:1 9:5 9:6 9:7 9:11 10:1 10:2 10:4 11:12 12:7 12:8 13:2 13:5 13:9 14:0 14:4 14:5 14:6 14:7 14:8 14:9 15:1 15:2 15:3 15:4 16:0 16:3 16:4 16:7 16:8 16:9 16:11 16:12 18:4 18:5 19:1 19:6
580,52,2,251,"pass, 0 markers",0:7 0:10 1:6 1:7 3:1 4:4 4:5 4:9 4:10 5:1 6:4 6:8 6:9 6:11 7:5 7:9 7:10 7:11 7:12 8:2 8:5 8:7 9:2 9:5 9:8 10:1 10:2 10:11 10:12 11:0 11:6 11:7 11:8 12:8 13:2 13:11 14:4 14:7 14:10 15:0 15:1 15:8 15:11 15:12 16:5 16:10 16:11 16:12 17:9 18:2 18:3 18:6
30175,52,1,252,"pass, 0 markers",1:3 2:9 3:0 3:5 3:7 4:1 4:6 4:9 5:2 5:7 5:8 5:11 5:12 6:3 7:10 7:11 8:0 8:3 8:12 9:0 9:6 9:9 9:10 10:1 10:7 10:9 10:10 10:12 11:1 11:8 12:5 12:7 13:2 13:4 13:5 13:6 14:1 14:9 14:11 15:1 15:6 15:12 16:5 16:9 16:11 16:12 17:6 17:8 17:12 18:5 18:12 19:5
1003,52,2,254,"pass, 0 markers",0:5 1:4 2:5 2:10 3:1 3:5 3:10 3:12 4:6 4:11 5:7 5:8 7:5 7:6 7:11 7:12 9:1 9:2 9:5 10:0 10:2 10:4 10:7 10:11 10:12 11:6 11:7 11:8 11:10 11:12 12:6 12:11 13:5 13:7 13:9 13:11 14:0 14:5 14:11 15:0 15:1 15:4 15:6 15:9 15:10 15:12 16:12 17:4 17:5 17:11 18:4 18:10
1562,52,2,256,"pass, 0 markers",0:9 1:0 3:1 3:6 3:8 3:10 4:0 4:2 4:4 4:7 4:10 4:11 5:2 5:4 5:5 5:9 6:6 6:8 6:10 6:11 6:12 7:5 7:7 8:1 8:3 8:6 9:2 9:5 9:10 9:12 10:1 10:2 10:10 11:2 11:6 11:7 11:10 12:9 13:12 14:1 14:4 15:1 15:5 15:6 15:7 16:5 16:10 17:2 17:9 18:2 18:5 18:6
10902,52,2,258,"pass, 0 markers",0:11 1:6 2:5 2:6 2:8 3:0 3:4 3:10 4:1 4:9 4:11 5:2 5:3 5:5 5:7 5:8 5:11 6:0 6:1 7:7 7:8 7:10 8:0 8:10 8:11 9:2 9:4 9:10 9:12 10:9 11:4 11:6 11:7 11:8 11:10 12:7 12:12 13:5 13:9 13:12 14:2 14:3 14:7 15:1 15:2 15:4 15:8 15:11 16:12 17:5 18:6 18:9
336,52,1,259,"pass, 0 markers",0:1 1:5 1:6 1:11 2:0 2:6 3:5 3:11 3:12 4:1 4:2 4:4 4:12 5:7 5:9 6:0 6:1 7:5 8:0 8:2 8:3 8:7 8:11 9:6 10:3 10:5 10:6 10:8 10:9 10:10 11:6 11:7 11:9 11:10 12:5 12:6 13:3 13:5 13:8 13:10 14:0 14:4 14:12 15:1 15:3 15:4 15:11 16:2 16:4 17:7 17:9 18:5
378,52,1,260,"pass, 0 markers",1:1 1:5 1:6 1:7 2:5 4:2 5:6 5:10 5:12 6:4 6:5 6:8 6:10 6:11 7:10 7:11 8:6 8:9 8:10 9:0 9:2 9:9 9:12 10:3 10:5 11:0 11:5 11:7 11:8 13:0 13:2 13:4 13:8 13:9 14:1 14:7 14:8 14:9 14:11 14:12 15:1 15:3 15:6 15:7 16:0 16:2 16:9 16:10 17:10 18:1 19:2 19:9
