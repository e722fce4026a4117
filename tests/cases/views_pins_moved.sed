# An abstract with the pin apb_paddr[0] moved 0.1 um along the south edge.
/^  PIN apb_paddr\[0\]$/,/^  END apb_paddr\[0\]$/s/^\( *RECT  \)57\.84 0 57\.864 0\.084 ;$/\157.94 0 57.964 0.084 ;/
