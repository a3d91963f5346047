# ==============================================================================
# check_floorplan_bad.def    Layout that breaks each floorplan and scan target
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN read_splitter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 117570 N DO 2000 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1875 STEP 64 LAYER M7 ;
TRACKS X 116 DO 1500 STEP 80 LAYER M8 ;
COMPONENTS 4 ;
    - u_store.u_bank_0_0.u_macro fakeram_256x128 + FIXED ( 20000 20000 ) E ;
    - first_q SDFHx1_ASAP7_75t_L + PLACED ( 19000 30000 ) N ;
    - second_q SDFHx1_ASAP7_75t_L + PLACED ( 60000 2160 ) N ;
    - plain_q DFFHQNx1_ASAP7_75t_L + PLACED ( 70000 2160 ) N ;
END COMPONENTS
PINS 10 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 0 ) N ;
    - ref_clk + NET ref_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 61000 0 ) N ;
    - pcie0_req_valid + NET pcie0_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 120000 ) S ;
    - pcie1_req_valid + NET pcie1_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 0 ) N ;
    - egress_valid + NET egress_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M8 ( -20 0 ) ( 20 80 ) + PLACED ( 10000 120000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( 0 -16 ) ( 64 16 ) + PLACED ( 0 60000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( 0 -16 ) ( 64 16 ) + PLACED ( 0 50000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( 0 -16 ) ( 64 16 ) + PLACED ( 120000 50000 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( 0 -16 ) ( 64 16 ) + PLACED ( 0 70000 ) E ;
    - debug_probe + NET debug_probe + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( 0 -16 ) ( 64 16 ) + PLACED ( 120000 70000 ) W ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + PARTIAL 50.0 RECT ( 36720 20000 ) ( 46000 100000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 40000 2160 ) ( 40000 117840 ) ;
END SPECIALNETS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( first_q CLK ) ( plain_q CLK ) + USE SIGNAL ;
    - ref_clk ( PIN ref_clk ) ( second_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first_q SE ) ( second_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_q SI ) + USE SIGNAL ;
    - first ( first_q QN ) ( second_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_q QN ) + USE SIGNAL ;
    - pcie1_req_valid ( PIN pcie1_req_valid ) ( plain_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
