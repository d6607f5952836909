# a 60 x 50 um slice and the kit SIZEs of its two macro types
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pingo_slice
  CLASS BLOCK ;
  FOREIGN pingo_slice 0 0 ;
  SIZE 60 BY 50 ;
END pingo_slice

MACRO fakeram_256x64
  CLASS BLOCK ;
  FOREIGN fakeram_256x64 0 0 ;
  SIZE 16.720 BY 42.000 ;
END fakeram_256x64

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  FOREIGN fakeregfile_128x64 0 0 ;
  SIZE 8.360 BY 33.600 ;
END fakeregfile_128x64

END LIBRARY
