# ==============================================================================
# check_vt_bad.def    Layout with SLVT over its share of logic cells
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN read_splitter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 19 ;
    - u_macro fakeram_256x128 + FIXED ( 20000 2160 ) N ;
    - first_q SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - second_q SDFHx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - and_0 AND2x2_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - or_0 AO21x1_ASAP7_75t_L + PLACED ( 7560 2160 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
    - nand_0 NAND2xp33_ASAP7_75t_L + PLACED ( 10260 2160 ) N ;
    - fast_nor NOR2xp33_ASAP7_75t_SL + PLACED ( 2160 2430 ) FS ;
    - fast_inverter INVx1_ASAP7_75t_SL + PLACED ( 3240 2430 ) FS ;
    - tie_low TIELOx1_ASAP7_75t_SL + PLACED ( 4320 2430 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1620 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 1620 2430 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + FIXED ( 1620 2700 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + FIXED ( 1620 2970 ) FS ;
    - tap_4 TAPCELL_ASAP7_75t_L + FIXED ( 1620 3240 ) N ;
    - filler_0 FILLER_ASAP7_75t_L + PLACED ( 5400 2430 ) FS ;
    - filler_1 FILLER_ASAP7_75t_L + PLACED ( 5508 2430 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_L + PLACED ( 5616 2430 ) FS ;
END COMPONENTS
END DESIGN
