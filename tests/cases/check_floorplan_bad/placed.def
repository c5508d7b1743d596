VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txs_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 131220 93960 ) ;
COMPONENTS 11 ;
    - u_luma_data.u_macro fakeram_256x128 + FIXED ( 540 4992 ) N ;
    - u_chroma_data.u_macro fakeram7_64x256 + FIXED ( 97430 576 ) N ;
    - u_luma_tag.u_macro fakeram7_128x64 + FIXED ( 32260 71856 ) FN ;
    - u_chroma_tag.u_macro fakeram_32x46 + FIXED ( 64980 40000 ) N ;
    - stage_0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 20250 ) N ;
    - stage_1 SDFHx1_ASAP7_75t_R + PLACED ( 41350 20250 ) N ;
    - stage_2 SDFHx1_ASAP7_75t_R + PLACED ( 42700 20250 ) N ;
    - stage_3 SDFHx1_ASAP7_75t_R + PLACED ( 44050 20250 ) N ;
    - stage_4 SDFHx1_ASAP7_75t_R + PLACED ( 45400 20250 ) N ;
    - stage_5 SDFHx1_ASAP7_75t_R + PLACED ( 46750 20250 ) N ;
    - left_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 20520 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 131220 60000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 131220 61000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 131220 62000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 131220 63000 ) N ;
    - tex_luma[0] + NET tex_luma[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 50000 ) N ;
    - tex_luma[1] + NET tex_luma[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 131220 20000 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT + COMPONENT u_luma_data.u_macro RECT ( 17260 4452 ) ( 20260 89532 ) ;
    - PLACEMENT + COMPONENT u_chroma_data.u_macro RECT ( 92430 36 ) ( 97430 47916 ) ;
END BLOCKAGES
NETS 10 ;
    - clk ( PIN clk ) ( stage_0 CLK ) ( stage_1 CLK ) ( stage_2 CLK ) ( stage_3 CLK ) ( stage_4 CLK ) ( stage_5 CLK ) ( left_plain CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( stage_0 SE ) ( stage_1 SE ) ( stage_2 SE ) ( stage_3 SE ) ( stage_4 SE ) ( stage_5 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( stage_0 SI ) + USE SIGNAL ;
    - q_0 ( stage_0 QN ) ( stage_1 SI ) + USE SIGNAL ;
    - q_1 ( stage_1 QN ) ( stage_2 SI ) + USE SIGNAL ;
    - q_2 ( stage_2 QN ) ( stage_3 SI ) + USE SIGNAL ;
    - q_3 ( stage_3 QN ) ( stage_4 SI ) + USE SIGNAL ;
    - q_4 ( stage_4 QN ) ( stage_5 SI ) + USE SIGNAL ;
    - q_4_out ( stage_5 QN ) ( left_plain D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( stage_4 D ) + USE SIGNAL ;
END NETS
END DESIGN
