VERSION 5.8 ;
DESIGN gsd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1000 833 ) ( 119000 833 )
      NEW M2 0 + SHAPE STRIPE ( 2000 833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 5000 833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 8000 833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 11000 833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 14000 833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 17000 833 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 2500 ) ( 119000 2500 )
      NEW M2 0 + SHAPE STRIPE ( 2000 2500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 5000 2500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 8000 2500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 11000 2500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 14000 2500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 17000 2500 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 4167 ) ( 119000 4167 )
      NEW M2 0 + SHAPE STRIPE ( 2000 4167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 5000 4167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 8000 4167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 11000 4167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 14000 4167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 17000 4167 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 5833 ) ( 119000 5833 )
      NEW M2 0 + SHAPE STRIPE ( 2000 5833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 5000 5833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 8000 5833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 11000 5833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 14000 5833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 17000 5833 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 7500 ) ( 119000 7500 )
      NEW M2 0 + SHAPE STRIPE ( 2000 7500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 5000 7500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 8000 7500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 11000 7500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 14000 7500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 17000 7500 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 9167 ) ( 119000 9167 )
      NEW M2 0 + SHAPE STRIPE ( 2000 9167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 5000 9167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 8000 9167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 11000 9167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 14000 9167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 17000 9167 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 10833 ) ( 119000 10833 )
      NEW M2 0 + SHAPE STRIPE ( 2000 10833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 5000 10833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 8000 10833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 11000 10833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 14000 10833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 17000 10833 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 12500 ) ( 119000 12500 )
      NEW M2 0 + SHAPE STRIPE ( 2000 12500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 5000 12500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 8000 12500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 11000 12500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 14000 12500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 17000 12500 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 14167 ) ( 119000 14167 )
      NEW M2 0 + SHAPE STRIPE ( 2000 14167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 5000 14167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 8000 14167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 11000 14167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 14000 14167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 17000 14167 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 15833 ) ( 119000 15833 )
      NEW M2 0 + SHAPE STRIPE ( 2000 15833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 5000 15833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 8000 15833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 11000 15833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 14000 15833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 17000 15833 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 17500 ) ( 119000 17500 )
      NEW M2 0 + SHAPE STRIPE ( 2000 17500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 5000 17500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 8000 17500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 11000 17500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 14000 17500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 17000 17500 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 19167 ) ( 119000 19167 )
      NEW M2 0 + SHAPE STRIPE ( 2000 19167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 5000 19167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 8000 19167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 11000 19167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 14000 19167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 17000 19167 ) VIA23
      ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1000 833 ) ( 119000 833 )
      NEW M2 0 + SHAPE STRIPE ( 3000 833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 6000 833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 9000 833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 12000 833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 15000 833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 18000 833 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 2500 ) ( 119000 2500 )
      NEW M2 0 + SHAPE STRIPE ( 3000 2500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 6000 2500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 9000 2500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 12000 2500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 15000 2500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 18000 2500 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 4167 ) ( 119000 4167 )
      NEW M2 0 + SHAPE STRIPE ( 3000 4167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 6000 4167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 9000 4167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 12000 4167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 15000 4167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 18000 4167 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 5833 ) ( 119000 5833 )
      NEW M2 0 + SHAPE STRIPE ( 3000 5833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 6000 5833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 9000 5833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 12000 5833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 15000 5833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 18000 5833 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 7500 ) ( 119000 7500 )
      NEW M2 0 + SHAPE STRIPE ( 3000 7500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 6000 7500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 9000 7500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 12000 7500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 15000 7500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 18000 7500 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 9167 ) ( 119000 9167 )
      NEW M2 0 + SHAPE STRIPE ( 3000 9167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 6000 9167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 9000 9167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 12000 9167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 15000 9167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 18000 9167 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 10833 ) ( 119000 10833 )
      NEW M2 0 + SHAPE STRIPE ( 3000 10833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 6000 10833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 9000 10833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 12000 10833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 15000 10833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 18000 10833 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 12500 ) ( 119000 12500 )
      NEW M2 0 + SHAPE STRIPE ( 3000 12500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 6000 12500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 9000 12500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 12000 12500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 15000 12500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 18000 12500 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 14167 ) ( 119000 14167 )
      NEW M2 0 + SHAPE STRIPE ( 3000 14167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 6000 14167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 9000 14167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 12000 14167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 15000 14167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 18000 14167 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 15833 ) ( 119000 15833 )
      NEW M2 0 + SHAPE STRIPE ( 3000 15833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 6000 15833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 9000 15833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 12000 15833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 15000 15833 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 18000 15833 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 17500 ) ( 119000 17500 )
      NEW M2 0 + SHAPE STRIPE ( 3000 17500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 6000 17500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 9000 17500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 12000 17500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 15000 17500 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 18000 17500 ) VIA23
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 19167 ) ( 119000 19167 )
      NEW M2 0 + SHAPE STRIPE ( 3000 19167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 6000 19167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 9000 19167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 12000 19167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 15000 19167 ) VIA23
      NEW M2 0 + SHAPE STRIPE ( 18000 19167 ) VIA23
      ;
END SPECIALNETS
END DESIGN
