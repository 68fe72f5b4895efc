VERSION 5.8 ;
MACRO blk
  FOREIGN blk 0 0 ;
  SIZE 10 BY 20 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.2 1.1 ;
    END
  END a
  OBS
    LAYER M1 ;
     RECT 0.3 0 10 20 ;
  END
END blk
END LIBRARY
