#!/usr/bin/env python3
"""Writes the bad-input DEFs of the clock trunk and SLVT share checks."""
import pathlib
import sys

CASES = {
    "clock_trunk_m2.def": """# Written by hand for the clock trunk check. A root buffer drives two branch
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
""",
    "vt_slvt_heavy.def": """# Written by hand for the threshold-voltage check. Four of the ten logic cells
# are SLVT (40%), over the 28% limit, so the check must fail it. The tap cell
# and the macro are not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 12 ;
    - u0 INVx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u1 NAND2x1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u2 BUFx4_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u3 AO21x1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u4 SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u5 OR2x2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - u6 AND2x2_ASAP7_75t_SL + PLACED ( 7000 1080 ) N ;
    - u7 INVx4_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
    - u8 NOR2x1_ASAP7_75t_SL + PLACED ( 9000 1080 ) N ;
    - u9 BUFx2_ASAP7_75t_SL + PLACED ( 10000 1080 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - ram0 fakeram7_64x256 + FIXED ( 2000 5000 ) N ;
END COMPONENTS
END DESIGN
""",
}


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, text in CASES.items():
        (out / name).write_text(text)


if __name__ == "__main__":
    main()
