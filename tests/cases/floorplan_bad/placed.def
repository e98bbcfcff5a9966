VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bcr_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 62640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_tile_store.g_bank\[0\].u_bank.u_ram fakeram_256x64 + FIXED ( 20000 1080 ) N ;
    - u_tile_store.g_bank\[1\].u_bank.u_ram fakeram_256x64 + FIXED ( 84000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - tile_valid + NET tile_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 5000 36 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 50000 62604 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 95000 36 ) N ;
END PINS
NETS 3 ;
    - tile_valid ( PIN tile_valid ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
