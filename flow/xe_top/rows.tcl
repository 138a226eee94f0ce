# Rows stop 20.16 um beside a macro and 10.08 um above or below it. The kit needs no tap cells.
cut_rows -halo_width_x 20.16 -halo_width_y 10.08
