VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 10000 1000 ) ( 10000 119000 )
      NEW M9 2000 + SHAPE STRIPE ( 35000 1000 ) ( 35000 119000 )
      NEW M9 2000 + SHAPE STRIPE ( 60000 1000 ) ( 60000 119000 )
      NEW M8 2000 + SHAPE STRIPE ( 1000 20000 ) ( 119000 20000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 22500 1000 ) ( 22500 119000 )
      NEW M9 2000 + SHAPE STRIPE ( 72500 1000 ) ( 72500 119000 ) ;
END SPECIALNETS
END DESIGN
