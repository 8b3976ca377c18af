# scan_en's pin drawn on M4 instead of M5
/^  PIN scan_en$/,/^  END scan_en$/s/LAYER M5 ;/LAYER M4 ;/
