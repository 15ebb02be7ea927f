VERSION 5.8 ;

VIA Via1_XY DEFAULT
  LAYER Metal1 ;
    RECT -0.145 -0.105 0.145 0.105 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.105 -0.145 0.105 0.145 ;
END Via1_XY

VIA Via1_YY DEFAULT
  LAYER Metal1 ;
    RECT -0.145 -0.105 0.145 0.105 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.105 -0.145 0.105 0.145 ;
END Via1_YY

VIA Via2_XY DEFAULT
  LAYER Metal2 ;
    RECT -0.145 -0.105 0.145 0.105 ;
  LAYER Via2 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal3 ;
    RECT -0.105 -0.145 0.105 0.145 ;
END Via2_XY

VIA Via2_YX DEFAULT
  LAYER Metal2 ;
    RECT -0.145 -0.105 0.145 0.105 ;
  LAYER Via2 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal3 ;
    RECT -0.105 -0.145 0.105 0.145 ;
END Via2_YX

VIA Via3_XY DEFAULT
  LAYER Metal3 ;
    RECT -0.145 -0.105 0.145 0.105 ;
  LAYER Via3 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal4 ;
    RECT -0.105 -0.145 0.105 0.145 ;
END Via3_XY

END LIBRARY
