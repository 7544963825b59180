VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ndr_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
NETS 3 ;
    - clk ( PIN clk ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M4 ( 1000 2000 ) ( 3000 * )
      NEW M2 TAPER ( 4000 1000 ) ( 4500 * )
      NEW M3 ( 3000 1000 ) VIA34
    ;
    - data ( PIN data ) + USE SIGNAL
      + ROUTED M2 ( 1000 1036 ) ( 3000 * )
      NEW M2 ( 4000 1036 ) ( 4500 * )
    ;
    - eco_net ( PIN eco_net ) + USE SIGNAL
      + ROUTED M4 TAPERRULE CTS_NDR_0 ( 1500 2048 ) ( 2500 * )
    ;
END NETS
END DESIGN
