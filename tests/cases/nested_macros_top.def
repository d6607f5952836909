# four slices in the orientations FS, FN, N and W, at 2000 units a micron
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pingo_gse ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 260000 280000 ) ;
ROW ROW_0 asap7sc7p5t 0 130000 N DO 100 BY 1 STEP 108 0 ;
COMPONENTS 5 ;
    - u_slice_0 pingo_slice + FIXED ( 0 140000 ) FS ;
    - u_slice_1 pingo_slice + FIXED ( 140000 140000 ) FN ;
    - u_slice_4 pingo_slice + FIXED ( 0 0 ) N ;
    - u_slice_5 pingo_slice + FIXED ( 140000 0 ) W ;
    - u_core.q SDFHx1_ASAP7_75t_L + PLACED ( 2000 130000 ) N ;
END COMPONENTS
END DESIGN
