VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - u_slice0 mre_slice + FIXED ( 0 0 ) N ;
END COMPONENTS
