# COMPACT DERIVATIVE
# The base's netlist at 1.1 GHz, laid out in 18% less die area. The sizes are derived in the
# specification, section Compact derivative.

# FLOORPLAN
# 65% starting utilization at 1.6:1, on the row and site grid.
set die_size {179.712 112.32}
set utilization 0.65

# MACROS AND PINS
set queue_place back_to_back
set metadata_place south
set staging_south_inset 16.0
set scan_pin_span {8 26}
set apb_pin_from 29

# PLACEMENT
set place_density 0.70
