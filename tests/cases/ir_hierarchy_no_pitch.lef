VERSION 5.8 ;

LAYER M1
  TYPE ROUTING ;
  WIDTH 0.02 ;
END M1

LAYER M2
  TYPE ROUTING ;
  WIDTH 0.02 ;
END M2

LAYER M3
  TYPE ROUTING ;
  WIDTH 0.02 ;
END M3

LAYER M4
  TYPE ROUTING ;
  WIDTH 0.02 ;
END M4

LAYER M5
  TYPE ROUTING ;
  WIDTH 0.02 ;
END M5

LAYER M6
  TYPE ROUTING ;
  WIDTH 0.02 ;
END M6

LAYER M7
  TYPE ROUTING ;
  WIDTH 0.02 ;
END M7

LAYER M8
  TYPE ROUTING ;
  WIDTH 0.02 ;
END M8

LAYER M9
  TYPE ROUTING ;
  WIDTH 0.02 ;
END M9

END LIBRARY
