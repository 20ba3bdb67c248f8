# The abstract leaves out the VDDS pin.
/^  PIN VDDS$/,/^  END VDDS$/d
