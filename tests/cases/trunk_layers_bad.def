VERSION 5.8 ;
DESIGN trunk_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
    - clock_root_out ( clock_root Y ) ( clock_trunk_1 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M7 ( 5000 2000 ) ( * 40000 )
      NEW M4 ( 5000 40000 ) ( 30000 * ) ;
    - clock_trunk_1_out ( clock_trunk_1 Y ) ( clock_centre A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 ( 30000 40000 ) ( 50000 * ) ;
END NETS
END DESIGN
