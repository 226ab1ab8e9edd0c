VERSION 5.8 ;
DESIGN organetto_gsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 341280 172800 ) ;
SPECIALNETS 1 ;
- VDD ( * VDD )
  + ROUTED M7 544 + SHAPE STRIPE ( 4000 2160 ) ( 4000 170640 )
  NEW M6 288 + SHAPE STRIPE ( 2160 70000 ) ( 339120 70000 ) ;
END SPECIALNETS
END DESIGN
