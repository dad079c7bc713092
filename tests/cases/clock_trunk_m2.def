# Written by hand for the clock trunk check. A root buffer drives two branch
# buffers, one of them feeding a clock gate. The trunk is routed on M2 to M4 with
# only 5 um of 58 um on M5, so the check must fail it. The buffer on clknet_a
# drives nothing, like the tree builder's dummy loads, and leaves that net a leaf.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_m2 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 9 ;
    - clkroot BUFx12f_ASAP7_75t_R + PLACED ( 30000 40000 ) N ;
    - clkbuf_a BUFx8_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - clkbuf_b BUFx8_ASAP7_75t_R + PLACED ( 50000 30000 ) N ;
    - clkload BUFx2_ASAP7_75t_R + PLACED ( 12000 20000 ) N ;
    - gate0 ICGx2_ASAP7_75t_L + PLACED ( 50000 20000 ) N ;
    - ff0 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 10000 ) N ;
    - ff1 DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - ff2 DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 10000 ) N ;
    - ff3 DFFHQNx1_ASAP7_75t_R + PLACED ( 48000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -24 0 ) ( 24 48 )
      + PLACED ( 30000 60000 ) S ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkroot A ) + USE CLOCK
      + ROUTED M2 ( 30000 50000 ) ( * 40000 )
      NEW M5 ( 30000 60000 ) ( * 55000 ) ;
    - clknet_root ( clkroot Y ) ( clkbuf_a A ) ( clkbuf_b A ) + USE CLOCK
      + ROUTED M3 ( 30000 40000 ) ( * 30000 ) VIA34 ( 35000 * )
      NEW M2 ( 10000 30000 ) ( 30000 * ) ;
    - clknet_a ( clkbuf_a Y ) ( ff0 CLK ) ( ff1 CLK ) ( clkload A ) + USE CLOCK
      + ROUTED M2 ( 8000 10000 ) ( 14000 * )
      NEW M3 ( 10000 30000 ) ( * 10000 ) ;
    - clknet_b ( clkbuf_b Y ) ( gate0 CLK ) ( ff2 CLK ) + USE CLOCK
      + ROUTED M2 ( 50000 30000 ) ( * 22000 ) ;
    - gclk ( gate0 GCLK ) ( ff3 CLK ) + USE CLOCK
      + ROUTED M2 ( 50000 20000 ) ( 48000 * ) ( * 10000 ) ;
END NETS
END DESIGN
