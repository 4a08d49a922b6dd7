VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# The deck asks 30 nm between V1 cuts whose M2 ends flush, corner to corner, which the
# technology LEF leaves out. Cuts of one net, the grid's via arrays among them, keep the
# LEF's 18 nm.
LAYER V1
  TYPE CUT ;
  SPACING 0.030 ;
  SPACING 0.018 SAMENET ;
END V1

END LIBRARY
