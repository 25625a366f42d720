VERSION 5.8 ;
DESIGN gsd_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 70000 ) ;
COMPONENTS 9 ;
    - u_tile0 gsd_tile + FIXED ( 4000 1000 ) N ;
    - u_tile1 gsd_tile + FIXED ( 32000 1000 ) N ;
    - u_tile2 gsd_tile + FIXED ( 60000 1000 ) N ;
    - u_tile3 gsd_tile + FIXED ( 88000 1000 ) N ;
    - u_tile4 gsd_tile + FIXED ( 4000 49000 ) FS ;
    - u_tile5 gsd_tile + FIXED ( 32000 49000 ) FS ;
    - u_tile6 gsd_tile + FIXED ( 60000 49000 ) FS ;
    - u_tile7 gsd_tile + FIXED ( 88000 49000 ) FS ;
    - clock_trunk1_buffer BUFx16f_ASAP7_75t_SL + PLACED ( 2000 28830 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 0 29000 ) ( 120000 40000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1000 21270 ) ( 119000 21270 )
      NEW M2 0 + SHAPE STRIPE ( 6000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 6000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 18000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 18000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 30000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 30000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 42000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 42000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 54000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 54000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 66000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 66000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 78000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 78000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 90000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 90000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 102000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 102000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 114000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 114000 21270 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 22890 ) ( 119000 22890 )
      NEW M2 0 + SHAPE STRIPE ( 6000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 6000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 18000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 18000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 30000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 30000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 42000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 42000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 54000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 54000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 66000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 66000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 78000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 78000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 90000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 90000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 102000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 102000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 114000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 114000 22890 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 24510 ) ( 119000 24510 )
      NEW M2 0 + SHAPE STRIPE ( 6000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 6000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 18000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 18000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 30000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 30000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 42000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 42000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 54000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 54000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 66000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 66000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 78000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 78000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 90000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 90000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 102000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 102000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 114000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 114000 24510 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 26130 ) ( 119000 26130 )
      NEW M2 0 + SHAPE STRIPE ( 6000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 6000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 18000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 18000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 30000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 30000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 42000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 42000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 54000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 54000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 66000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 66000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 78000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 78000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 90000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 90000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 102000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 102000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 114000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 114000 26130 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 40270 ) ( 119000 40270 )
      NEW M2 0 + SHAPE STRIPE ( 6000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 6000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 18000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 18000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 30000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 30000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 42000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 42000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 54000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 54000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 66000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 66000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 78000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 78000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 90000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 90000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 102000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 102000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 114000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 114000 40270 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 41890 ) ( 119000 41890 )
      NEW M2 0 + SHAPE STRIPE ( 6000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 6000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 18000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 18000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 30000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 30000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 42000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 42000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 54000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 54000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 66000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 66000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 78000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 78000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 90000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 90000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 102000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 102000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 114000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 114000 41890 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 43510 ) ( 119000 43510 )
      NEW M2 0 + SHAPE STRIPE ( 6000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 6000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 18000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 18000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 30000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 30000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 42000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 42000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 54000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 54000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 66000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 66000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 78000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 78000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 90000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 90000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 102000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 102000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 114000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 114000 43510 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 45130 ) ( 119000 45130 )
      NEW M2 0 + SHAPE STRIPE ( 6000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 6000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 18000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 18000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 30000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 30000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 42000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 42000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 54000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 54000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 66000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 66000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 78000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 78000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 90000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 90000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 102000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 102000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 114000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 114000 45130 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 270 ) ( 119000 270 )
      NEW M2 0 + SHAPE STRIPE ( 6000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 6000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 18000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 18000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 30000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 30000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 42000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 42000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 54000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 54000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 66000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 66000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 78000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 78000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 90000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 90000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 102000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 102000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 114000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 114000 270 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 69470 ) ( 119000 69470 )
      NEW M2 0 + SHAPE STRIPE ( 6000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 6000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 18000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 18000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 30000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 30000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 42000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 42000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 54000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 54000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 66000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 66000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 78000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 78000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 90000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 90000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 102000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 102000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 114000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 114000 69470 ) via6_7_1
      NEW M7 544 + SHAPE STRIPE ( 6000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 6000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 18000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 18000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 30000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 30000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 42000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 42000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 54000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 54000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 66000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 66000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 78000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 78000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 90000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 90000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 102000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 102000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 114000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 114000 35000 ) via7_8_1
      ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1000 21270 ) ( 119000 21270 )
      NEW M2 0 + SHAPE STRIPE ( 7000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 7000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 19000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 19000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 31000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 31000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 43000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 43000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 55000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 55000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 67000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 67000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 79000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 79000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 91000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 91000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 103000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 103000 21270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 115000 21270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 115000 21270 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 22890 ) ( 119000 22890 )
      NEW M2 0 + SHAPE STRIPE ( 7000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 7000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 19000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 19000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 31000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 31000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 43000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 43000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 55000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 55000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 67000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 67000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 79000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 79000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 91000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 91000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 103000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 103000 22890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 115000 22890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 115000 22890 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 24510 ) ( 119000 24510 )
      NEW M2 0 + SHAPE STRIPE ( 7000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 7000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 19000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 19000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 31000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 31000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 43000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 43000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 55000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 55000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 67000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 67000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 79000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 79000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 91000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 91000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 103000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 103000 24510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 115000 24510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 115000 24510 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 26130 ) ( 119000 26130 )
      NEW M2 0 + SHAPE STRIPE ( 7000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 7000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 19000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 19000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 31000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 31000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 43000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 43000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 55000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 55000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 67000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 67000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 79000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 79000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 91000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 91000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 103000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 103000 26130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 115000 26130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 115000 26130 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 40270 ) ( 119000 40270 )
      NEW M2 0 + SHAPE STRIPE ( 7000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 7000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 19000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 19000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 31000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 31000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 43000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 43000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 55000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 55000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 67000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 67000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 79000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 79000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 91000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 91000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 103000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 103000 40270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 115000 40270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 115000 40270 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 41890 ) ( 119000 41890 )
      NEW M2 0 + SHAPE STRIPE ( 7000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 7000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 19000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 19000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 31000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 31000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 43000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 43000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 55000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 55000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 67000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 67000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 79000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 79000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 91000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 91000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 103000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 103000 41890 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 115000 41890 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 115000 41890 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 43510 ) ( 119000 43510 )
      NEW M2 0 + SHAPE STRIPE ( 7000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 7000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 19000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 19000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 31000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 31000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 43000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 43000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 55000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 55000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 67000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 67000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 79000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 79000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 91000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 91000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 103000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 103000 43510 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 115000 43510 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 115000 43510 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 45130 ) ( 119000 45130 )
      NEW M2 0 + SHAPE STRIPE ( 7000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 7000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 19000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 19000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 31000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 31000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 43000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 43000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 55000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 55000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 67000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 67000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 79000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 79000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 91000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 91000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 103000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 103000 45130 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 115000 45130 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 115000 45130 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 270 ) ( 119000 270 )
      NEW M2 0 + SHAPE STRIPE ( 7000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 7000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 19000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 19000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 31000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 31000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 43000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 43000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 55000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 55000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 67000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 67000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 79000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 79000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 91000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 91000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 103000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 103000 270 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 115000 270 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 115000 270 ) via6_7_1
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 69470 ) ( 119000 69470 )
      NEW M2 0 + SHAPE STRIPE ( 7000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 7000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 19000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 19000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 31000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 31000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 43000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 43000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 55000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 55000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 67000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 67000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 79000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 79000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 91000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 91000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 103000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 103000 69470 ) via6_7_1
      NEW M2 0 + SHAPE STRIPE ( 115000 69470 ) VIA23
      NEW M6 0 + SHAPE STRIPE ( 115000 69470 ) via6_7_1
      NEW M7 544 + SHAPE STRIPE ( 7000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 7000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 19000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 19000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 31000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 31000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 43000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 43000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 55000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 55000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 67000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 67000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 79000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 79000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 91000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 91000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 103000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 103000 35000 ) via7_8_1
      NEW M7 544 + SHAPE STRIPE ( 115000 0 ) ( * 70000 )
      NEW M7 0 + SHAPE STRIPE ( 115000 35000 ) via7_8_1
      ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
