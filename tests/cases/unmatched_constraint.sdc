# A constraint on a port that the design does not have
set_input_delay -clock core_clk 10 [get_ports no_such_port]
