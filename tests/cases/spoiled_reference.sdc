# Spoiled copy of a sign-off session's constraints for make checks-reference-demo: the reference pin is not a get_pins query
set_input_delay 0 -min -clock [get_clocks {clk}] -reference_pin sign_words_65_reg/CLK [get_ports {in_valid}]
