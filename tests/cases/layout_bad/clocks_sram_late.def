VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bcr_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17280 44280 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - ff_tile_in DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1080 ) FS ;
    - ff_tile_ready DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1080 ) FS ;
    - ff_res_in DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1080 ) FS ;
    - ff_res_out DFFHQNx1_ASAP7_75t_L + PLACED ( 4428 1080 ) FS ;
    - ff_ahb_in DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1350 ) N ;
    - ff_ahb_out DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1350 ) N ;
    - buf_clk BUFx4_ASAP7_75t_L + PLACED ( 3348 1350 ) N ;
    - buf_hclk BUFx4_ASAP7_75t_L + PLACED ( 3726 1350 ) N ;
    - chain_0 BUFx2_ASAP7_75t_L + PLACED ( 1188 1620 ) FS ;
    - chain_1 BUFx2_ASAP7_75t_L + PLACED ( 1458 1620 ) FS ;
    - chain_2 BUFx2_ASAP7_75t_L + PLACED ( 1728 1620 ) FS ;
    - chain_3 BUFx2_ASAP7_75t_L + PLACED ( 1998 1620 ) FS ;
    - ff_ram_enable DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1890 ) N ;
    - ff_ram_write DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1890 ) N ;
    - ff_ram_read DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1890 ) N ;
    - hold0 BUFx2_ASAP7_75t_L + PLACED ( 2700 1620 ) FS ;
    - u_ram fakeram7_256x32 + FIXED ( 8100 1080 ) FS ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 3400 36 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 3800 36 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 1300 36 ) N ;
    - hrdata[0] + NET hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 2400 36 ) N ;
    - tile_valid + NET tile_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 1300 3744 ) S ;
    - tile_ready + NET tile_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 2400 3744 ) S ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 7524 1200 ) W ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -36 -12 ) ( 36 12 )
        + PLACED ( 7524 1500 ) W ;
END PINS
NETS 22 ;
    - clk ( PIN clk ) ( buf_clk A ) + USE CLOCK ;
    - clk_tree ( buf_clk Y ) ( ff_tile_in CLK ) ( ff_tile_ready CLK ) ( ff_res_in CLK ) ( chain_0 A ) ( ff_ram_enable CLK ) ( ff_ram_write CLK ) ( ff_ram_read CLK ) + USE CLOCK ;
    - chain_1_in ( chain_0 Y ) ( chain_1 A ) + USE CLOCK ;
    - chain_2_in ( chain_1 Y ) ( chain_2 A ) + USE CLOCK ;
    - chain_3_in ( chain_2 Y ) ( chain_3 A ) + USE CLOCK ;
    - chain_out ( chain_3 Y ) ( ff_res_out CLK ) ( u_ram clk ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( buf_hclk A ) + USE CLOCK ;
    - hclk_tree ( buf_hclk Y ) ( ff_ahb_in CLK ) ( ff_ahb_out CLK ) + USE CLOCK ;
    - tile_valid ( PIN tile_valid ) ( ff_tile_in D ) + USE SIGNAL ;
    - tile_state ( ff_tile_in QN ) ( ff_tile_ready D ) + USE SIGNAL ;
    - tile_ready ( ff_tile_ready QN ) ( PIN tile_ready ) + USE SIGNAL ;
    - res_ready ( PIN res_ready ) ( ff_res_in D ) + USE SIGNAL ;
    - res_state ( ff_res_in QN ) ( ff_res_out D ) + USE SIGNAL ;
    - res_valid ( ff_res_out QN ) ( PIN res_valid ) + USE SIGNAL ;
    - hsel ( PIN hsel ) ( ff_ahb_in D ) + USE SIGNAL ;
    - ahb_state ( ff_ahb_in QN ) ( ff_ahb_out D ) + USE SIGNAL ;
    - hrdata[0] ( ff_ahb_out QN ) ( PIN hrdata[0] ) + USE SIGNAL ;
    - ram_enable ( ff_ram_enable QN ) ( u_ram ce_in ) + USE SIGNAL ;
    - ram_write ( ff_ram_write QN ) ( hold0 A ) + USE SIGNAL ;
    - ram_write_held ( hold0 Y ) ( u_ram we_in ) + USE SIGNAL ;
    - ram_data ( u_ram rd_out[0] ) ( ff_ram_read D ) + USE SIGNAL ;
    - ram_state ( ff_ram_read QN ) ( ff_ram_enable D ) ( ff_ram_write D ) + USE SIGNAL ;
END NETS
END DESIGN
