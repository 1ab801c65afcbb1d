VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rance_rwe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 296784 151200 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 5416 BY 1 STEP 54 0 ;
ROW ROW_543 asap7sc7p5t 2160 148770 N DO 5416 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
