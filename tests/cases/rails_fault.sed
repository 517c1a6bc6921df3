# Abstract with the VSS straps moved off TopMetal1

/^  PIN VSS$/,/^  END VSS$/s/LAYER TopMetal1 ;/LAYER Metal5 ;/
