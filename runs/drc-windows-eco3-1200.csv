# written by scripts/drc_windows.py from 3 drc runs on final.def; windows as column:row of 20 x 13, from the lower left
seed,windows,new,so_far,drc,reached
0,52,52,52,"pass, 0 markers",0:6 1:0 2:9 3:2 3:5 3:7 3:9 3:10 4:9 4:11 4:12 5:4 5:5 6:12 7:7 7:9 8:2 8:6 8:10 8:11 9:6 9:10 9:11 9:12 10:1 10:2 10:4 10:10 11:8 12:7 12:10 12:11 13:4 13:5 13:6 13:9 14:2 14:6 14:8 14:10 15:1 15:2 15:6 15:8 15:9 16:5 16:7 16:12 17:5 17:6 17:10 19:0
2279,52,43,95,"pass, 0 markers",0:4 1:8 3:1 3:5 3:6 3:9 4:6 5:1 5:10 5:12 6:3 6:4 6:6 6:10 7:8 7:10 8:5 8:6 8:10 9:0 9:2 9:4 9:5 9:8 9:11 9:12 10:0 10:8 11:3 11:10 12:4 12:9 12:12 13:0 13:1 13:2 13:8 14:0 14:3 14:4 14:5 15:1 15:2 15:11 16:1 16:4 16:6 16:12 17:11 18:0 18:5 19:3
6111,52,27,122,"pass, 0 markers",1:1 1:2 2:3 3:7 4:0 4:1 4:2 4:4 4:12 5:1 5:3 5:7 6:4 6:12 7:6 7:7 8:1 9:1 9:3 9:5 9:6 9:7 9:8 9:9 9:10 9:12 10:1 10:9 10:11 10:12 11:9 11:12 12:2 12:7 13:0 13:1 13:2 13:5 14:1 14:4 14:5 15:1 15:5 15:12 16:5 16:6 17:5 17:10 18:3 18:5 19:6 19:8
