# west_valid moves from M4 to M5.
/^  PIN west_valid$/,/^  END west_valid$/s/LAYER M4 ;/LAYER M5 ;/
