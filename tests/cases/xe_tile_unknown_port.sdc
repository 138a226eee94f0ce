source constraints/xe_tile/func.sdc

# bus_in misspelled
set_false_path -hold -from [get_ports bus_input]
