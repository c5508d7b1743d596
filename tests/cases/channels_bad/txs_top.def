VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520020 200880 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 9620 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 9620 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank0 txs_bank + FIXED ( 225288 98360 ) N ;
    - u_bank1 txs_bank + FIXED ( 225288 5400 ) FS ;
    - u_filter txs_filter + FIXED ( 355698 5400 ) N ;
    - u_bank2 txs_bank + FIXED ( 386000 101520 ) FN ;
    - u_bank3 txs_bank + FIXED ( 386000 5400 ) S ;
END COMPONENTS
END DESIGN
