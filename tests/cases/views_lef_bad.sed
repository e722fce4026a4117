# An abstract with the VDD pin on M8 and no obstruction on M9.
/^  PIN VDD/,/^  END VDD/s/LAYER M9/LAYER M8/
/^  OBS/,/^  END/{
  /LAYER M9/,/RECT/d
}
