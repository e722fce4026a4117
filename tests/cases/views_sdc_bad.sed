# Constraints that source a file of the installation, name the driving cells' library and
# misspell the media input's port.
/^current_design/a source /opt/signoff/sdc.tcl
s/^set_driving_cell -lib_cell/set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell/
s/get_ports {media_ready}/get_ports {media_redy}/
