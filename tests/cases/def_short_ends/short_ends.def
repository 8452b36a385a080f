VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 4 ;
- folded ( a A ) ( b B )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ( 1997 * 0 ) ;
- single ( c C ) ( d D )
  + ROUTED M3 ( 3000 3000 ) ( * 3005 0 ) ;
- long_end ( e E ) ( f F )
  + ROUTED M2 ( 5000 5000 ) ( 6000 * ) ( 5950 * 0 ) ;
- extended ( g G ) ( h H )
  + ROUTED M4 ( 7000 7000 ) ( 8000 * ) ( 7998 * ) ;
END NETS
END DESIGN
