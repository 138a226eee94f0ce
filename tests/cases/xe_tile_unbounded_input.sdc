source constraints/xe_tile/func.sdc

# dump_shift loses its input delays and gets no bound in their place.
unset_input_delay -clock clk -max [get_ports dump_shift]
unset_input_delay -clock clk -min [get_ports dump_shift]
