# written by scripts/drc_windows.py from 7 drc runs on final.def; windows as column:row of 22 x 15, from the lower left
seed,windows,new,so_far,drc,reached
0,66,66,66,"pass, 0 markers",0:0 1:1 2:4 2:5 3:4 3:5 3:8 3:12 4:1 4:3 4:8 4:11 5:1 5:2 5:3 5:5 5:11 5:13 6:5 6:7 6:9 7:5 8:1 8:3 8:8 8:11 9:11 9:13 9:14 10:8 10:9 10:11 11:5 11:6 11:10 11:11 12:0 12:6 12:7 12:8 12:9 13:1 13:7 13:8 13:14 14:0 14:2 14:12 15:8 15:13 16:5 16:9 16:12 17:5 17:9 17:14 18:3 18:4 18:11 18:12 18:14 19:12 20:6 20:7 20:8 21:6
1,66,51,117,"pass, 0 markers",0:5 1:4 2:6 2:8 3:0 3:2 3:4 3:8 3:10 3:11 3:13 4:0 4:1 4:6 4:11 5:6 5:9 5:10 5:14 6:8 7:0 7:1 7:7 7:11 7:13 8:0 8:3 8:7 8:8 9:7 10:10 10:11 10:12 11:6 11:12 12:0 12:1 12:3 12:9 12:11 12:12 13:1 13:4 13:11 13:13 14:1 14:4 14:8 14:10 15:10 16:4 16:7 16:10 16:14 17:3 17:13 17:14 18:1 18:7 18:9 18:12 18:14 19:5 19:7 19:12 21:4
2,66,29,146,"pass, 0 markers",0:1 1:8 2:5 2:6 2:7 3:0 3:2 3:5 3:7 4:1 4:2 4:4 4:6 4:8 4:9 5:5 5:10 5:12 6:7 6:10 7:5 7:7 7:10 8:2 8:6 8:8 9:1 9:7 9:13 10:7 10:12 11:5 11:10 11:12 11:14 12:1 12:2 12:6 13:1 13:7 13:10 13:14 14:0 14:2 14:12 14:14 15:6 15:10 15:11 15:13 16:3 16:5 16:7 16:10 16:12 17:2 17:7 17:10 17:14 18:9 18:13 19:7 19:8 19:11 20:5 21:14
3,66,30,176,"pass, 0 markers",0:5 2:4 3:6 3:12 4:5 4:6 4:10 4:13 5:2 5:3 7:7 7:11 7:12 7:13 8:1 8:2 8:3 8:6 9:2 9:3 9:6 9:10 9:12 10:13 11:9 11:13 12:2 12:10 12:14 13:1 13:2 13:5 13:7 13:9 14:3 14:4 14:8 14:10 14:12 14:13 15:5 15:6 15:13 16:2 16:4 16:6 16:7 16:8 16:12 17:1 17:5 17:7 17:8 17:10 17:11 17:13 18:3 18:8 18:10 18:11 18:13 19:5 19:6 19:12 20:5 20:6
4,66,22,198,"pass, 0 markers",0:13 1:1 2:0 2:5 2:7 3:2 3:3 3:8 4:2 4:7 4:8 4:10 5:0 5:8 5:13 6:13 7:11 7:13 8:0 8:12 9:4 9:6 9:7 9:13 10:6 10:8 11:4 11:5 11:7 11:12 11:13 11:14 12:0 12:1 12:5 12:12 13:0 13:4 13:5 13:8 13:13 14:0 14:1 14:2 14:9 14:10 15:5 15:8 15:12 16:0 16:10 16:11 16:13 17:1 17:2 17:3 17:4 17:8 18:0 18:10 18:11 18:12 19:8 20:6 20:7 21:3
5,66,13,211,"pass, 0 markers",0:1 1:6 2:7 2:10 3:0 3:1 3:2 4:1 4:2 4:7 5:0 5:8 5:13 5:14 6:5 6:6 7:10 7:11 8:3 8:7 9:2 9:4 9:13 10:5 10:7 10:13 11:6 11:9 11:10 12:1 12:7 12:14 13:2 13:3 13:4 13:6 13:9 13:13 14:4 14:8 14:13 14:14 15:7 15:8 16:0 16:1 16:2 16:4 16:5 16:8 16:11 17:1 17:5 17:8 17:11 17:12 17:13 18:3 18:7 18:11 18:12 20:1 20:4 20:5 20:6 21:0
6,65,12,223,"pass, 0 markers",0:14 1:0 1:4 1:5 1:6 1:7 1:8 3:3 3:4 3:6 3:7 3:13 4:3 4:6 4:8 4:12 5:6 5:8 5:9 5:12 6:6 6:7 6:13 6:14 8:11 8:13 8:14 9:0 9:1 9:2 9:3 9:6 9:14 10:11 10:13 11:5 11:10 11:12 12:1 12:9 12:11 12:12 12:13 12:14 13:1 13:9 13:11 13:12 13:13 14:3 14:10 15:5 15:7 16:0 16:10 17:1 17:4 17:6 17:7 17:14 18:3 19:8 20:1 20:5 21:14
