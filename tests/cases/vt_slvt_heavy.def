# Written by hand for the threshold-voltage check. Four of the ten logic cells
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
