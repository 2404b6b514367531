VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN req_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250020 126090 ) ;
COMPONENTS 1 ;
    - u_adapt.u_work_a.u_macro fakeram_256x128 + FIXED ( 163780 40992 ) FN ;
END COMPONENTS
END DESIGN
