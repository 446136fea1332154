# the reference register of A0's functional SDC of mtr_port renamed to one that the netlist does not have
# expect: reference pin .*: 0 pins
s|-reference_pin \[get_pins {\([^}]*\)/CLK}\]|-reference_pin [get_pins {\1_renamed/CLK}]|
