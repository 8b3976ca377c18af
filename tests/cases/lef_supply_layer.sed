# The VSS straps given on M8 instead of M9
/^  PIN VSS$/,/^  END VSS$/s/LAYER M9 ;/LAYER M8 ;/
