source constraints/xe_tile/func.sdc

# The dump port loses its output delays.
unset_output_delay -clock clk -max [get_ports {dump_usb[*] dump_lsb[*]}]
unset_output_delay -clock clk -min [get_ports {dump_usb[*] dump_lsb[*]}]
