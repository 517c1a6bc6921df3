# Abstract with four faults

# Drop the use of VDD
/^  PIN VDD$/,/^  END VDD$/{/USE POWER/d}

# Move clk to Metal1
/^  PIN clk$/,/^  END clk$/s/LAYER Metal[0-9] ;/LAYER Metal1 ;/

# Obstruct all of TopMetal1 and draw on TopMetal2
/^  OBS$/a\
    LAYER TopMetal1 ;\
     RECT  0 0 1886.88 1451.52 ;\
    LAYER TopMetal2 ;\
     RECT  100 100 300 110 ;
