# Adds 0.3 ns to the late clock-to-output arc of dump_tvalid in the top's Liberty view, so the view
# reads the setup slack of that port worse than the top's netlist does. The early arc is the timing
# group with an sdf_cond and stays as it is.
/^ *pin\(/ { inside = ($0 ~ /pin\("dump_tvalid"\)/) }
inside && /^ *timing\(\)/ { early = 0 }
inside && /^ *sdf_cond/ { early = 1 }
inside && !early && /^ *cell_(rise|fall)\(/ { table = 1 }
table && /values\(/ { values = 1 }
values {
    line = $0
    out = ""
    while (match(line, /[0-9]+\.[0-9]+/)) {
        out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.3)
        line = substr(line, RSTART + RLENGTH)
    }
    print out line
    if ($0 ~ /\);/) { values = 0; table = 0 }
    next
}
{ print }
