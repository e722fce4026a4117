# A corner's constraints with a reference pin left on the media valid output, the descriptor
# valid's late budget counted from a wrong arrival and no mean insertion noted for pclk.
/^set_output_delay .* -max .*\[get_ports {media_valid}\]$/s| \[get_ports| -reference_pin [get_pins {u_core_reset_sync.stage2$_DFF_PN0_/CLK}] [get_ports|
/^set_input_delay .* -max .*\[get_ports {desc_valid}\]$/s/^set_input_delay [0-9.]*/set_input_delay 1000.0000/
/^# pclk mean insertion/d
