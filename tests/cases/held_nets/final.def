VERSION 5.8 ;
DESIGN held ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 20000 3780 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1440 2100 ) ( * 6300 )
      NEW Metal1 ( 1440 2100 ) Via1_YY
      NEW Metal1 ( 1440 6300 ) Via1_YY ;
    - b ( u2 Y ) ( u3 A ) ( u5 A ) + USE SIGNAL
      + ROUTED Metal3 ( 2400 2520 ) ( 12000 * )
      NEW Metal2 ( 2400 2520 ) Via2_YX
      NEW Metal2 ( 8160 2520 ) Via2_YX ;
    - c ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED Metal2 ( 9600 2100 ) ( * 4200 )
      NEW Metal1 ( 9600 4200 ) Via1_YY ;
END NETS
END DESIGN
