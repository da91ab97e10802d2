# written by scripts/drc_windows.py from 2 drc runs on final.def; windows as column:row of 20 x 13, from the lower left
seed,windows,new,so_far,drc,reached
0,52,52,52,"pass, 0 markers",0:6 1:0 2:9 3:5 3:7 3:8 3:9 3:10 4:9 4:11 4:12 5:4 6:9 6:12 7:9 8:2 8:6 8:9 8:10 8:11 9:6 9:10 9:11 9:12 10:1 10:2 10:4 10:10 11:8 12:7 12:10 12:11 13:4 13:5 13:6 13:9 14:2 14:6 14:8 14:10 15:1 15:2 15:6 15:8 15:9 15:10 16:5 16:7 16:12 17:6 17:10 19:0
10520,52,39,91,"pass, 0 markers",1:2 2:5 2:12 3:4 4:1 4:6 4:9 4:12 5:1 5:2 5:6 5:9 5:10 5:12 6:1 6:11 7:1 7:7 7:10 7:12 8:10 8:11 8:12 9:1 9:6 9:9 10:0 10:4 10:6 10:9 10:10 11:0 11:6 11:7 11:8 11:10 12:10 12:11 12:12 13:4 14:4 14:5 14:12 15:2 15:4 15:5 15:9 17:3 17:11 18:4 18:5 19:3
