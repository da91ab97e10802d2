# written by scripts/drc_windows.py from 2 drc runs on final.def; windows as column:row of 20 x 13, from the lower left
seed,windows,new,so_far,drc,reached
0,52,52,52,"pass, 0 markers",0:6 1:0 2:9 3:5 3:7 3:8 3:9 3:10 4:9 4:11 4:12 5:4 6:9 6:12 7:9 8:2 8:6 8:9 8:10 8:11 9:6 9:10 9:11 9:12 10:1 10:2 10:4 10:10 11:8 12:7 12:10 12:11 13:4 13:5 13:6 13:9 14:2 14:6 14:8 14:10 15:1 15:2 15:6 15:8 15:9 15:10 16:5 16:7 16:12 17:6 17:10 19:0
70,52,40,92,"pass, 0 markers",1:4 1:7 2:4 2:6 3:4 3:6 3:10 3:12 4:0 4:1 4:4 4:9 5:2 5:4 5:5 6:0 6:10 6:11 6:12 7:6 7:8 7:10 7:11 8:0 8:9 9:0 9:6 9:11 10:1 10:2 10:3 10:6 10:7 10:8 10:9 10:10 11:3 11:7 11:10 12:9 13:5 13:7 13:10 14:0 15:3 16:0 16:9 17:10 18:2 18:5 18:6 18:7
