VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bcr_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 6372 1080 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_SL + PLACED ( 6372 1350 ) N ;
    - tap_4 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) FS ;
    - tap_5 TAPCELL_ASAP7_75t_L + PLACED ( 6372 1620 ) FS ;
    - tap_6 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - tap_7 TAPCELL_ASAP7_75t_L + PLACED ( 6372 1890 ) N ;
    - ff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1080 ) FS ;
    - ff_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1080 ) FS ;
    - ff_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1080 ) FS ;
    - ff_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 1080 ) FS ;
    - ff_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1350 ) N ;
    - ff_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1350 ) N ;
    - ff_6 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3348 1350 ) N ;
    - ff_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 1350 ) N ;
    - buf_0 BUFx2_ASAP7_75t_L + PLACED ( 1188 1620 ) FS ;
    - buf_1 BUFx2_ASAP7_75t_L + PLACED ( 1458 1620 ) FS ;
    - buf_2 BUFx2_ASAP7_75t_SL + PLACED ( 1728 1620 ) FS ;
    - buf_3 BUFx2_ASAP7_75t_L + PLACED ( 1998 1620 ) FS ;
    - nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 2268 1620 ) FS ;
    - decap_0 DECAPx4_ASAP7_75t_SL + PLACED ( 5508 1080 ) FS ;
    - decap_1 DECAPx4_ASAP7_75t_L + PLACED ( 5508 1350 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 6048 1080 ) FS ;
    - fill_1 FILLER_ASAP7_75t_SL + PLACED ( 6156 1080 ) FS ;
    - fill_2 FILLERxp5_ASAP7_75t_L + PLACED ( 6264 1080 ) FS ;
    - fill_3 FILLER_ASAP7_75t_L + PLACED ( 6048 1350 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 2000 36 ) N ;
    - tile_valid + NET tile_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 1500 3204 ) S ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 7524 1700 ) W ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -12 -36 ) ( 12 36 )
        + PLACED ( 3000 36 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( ff_0 CLK ) ( ff_4 CLK ) + USE CLOCK
      + ROUTED M5 ( 2000 36 ) ( 2000 1200 ) VIA45
      NEW M4 ( 2000 1200 ) ( 1300 1200 ) VIA34
      NEW M3 ( 1300 1200 ) ( 1300 1500 )
      NEW M2 ( 1300 1200 ) VIA23
      NEW M1 ( 1300 1200 ) VIA12
      NEW M2 ( 1300 1500 ) VIA23
      NEW M1 ( 1300 1500 ) VIA12 ;
    - tile_valid ( PIN tile_valid ) ( buf_0 A ) + USE SIGNAL
      + ROUTED M5 ( 1500 3204 ) ( 1500 1700 ) VIA45
      NEW M4 ( 1500 1700 ) ( 1250 1700 ) VIA34
      NEW M3 ( 1250 1700 ) VIA23
      NEW M2 ( 1250 1700 ) VIA12 ;
    - res_valid ( PIN res_valid ) ( buf_3 Y ) + USE SIGNAL
      + ROUTED M4 ( 7524 1700 ) ( 2100 1700 ) VIA34
      NEW M3 ( 2100 1700 ) VIA23
      NEW M1 ( 2100 1700 ) VIA12 ;
    - hsel ( PIN hsel ) ( nand_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
