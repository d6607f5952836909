# a 60 x 50 um slice with one macro of each type; the buffer is no macro and is left out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pingo_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
COMPONENTS 3 ;
    - u_gather.u_low_zero.u_macro fakeram_256x64 + SOURCE NETLIST
      + FIXED ( 2000 1000 ) FN ;
    - u_accumulate.u_z_low.u_macro fakeregfile_128x64 + FIXED ( 30000 12000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 2000 ) N ;
END COMPONENTS
END DESIGN
