VERSION 5.8 ;
DESIGN emt_bank ;
UNITS DISTANCE MICRONS 4000 ;
COMPONENTS 3 ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_b BUFx2_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - u_c DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
END COMPONENTS
NETS 3 ;
    - n_ab ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1100 ) ( 5200 * )
      NEW M1 ( 1200 1100 ) VIA12
      NEW M1 ( 5200 1100 ) VIA12 ;
    - n_bc ( u_b Y ) ( u_c D ) + USE SIGNAL
      + ROUTED M2 ( 5400 1300 ) ( 9200 * ) ;
    - clk ( PIN clk ) ( u_c CLK ) + USE CLOCK
      + ROUTED M4 ( 100 2000 ) ( 9300 * )
      NEW M3 ( 9300 2000 ) ( * 1200 ) ;
END NETS
END DESIGN
