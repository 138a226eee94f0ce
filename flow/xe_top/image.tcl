# Cells, macros and pins, without the grid's straps
foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TOP_PNG)
