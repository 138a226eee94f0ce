# Adds 0.15 ns to every hold constraint of bus_in[17] in a Liberty view, so the view asks that pin
# to hold longer than its netlist does.
/^ *pin\(/ { inside = ($0 ~ /pin\("bus_in\[17\]"\)/) }
inside && /timing_type *: *hold_/ { hold = 1 }
inside && /timing_type *: *[a-z]/ && !/hold_/ { hold = 0 }
inside && hold && /values\(/ { values = 1 }
inside && values {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+\.[0-9]+/)) {
        out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.15)
        line = substr(line, RSTART + RLENGTH)
    }
    print out line
    if ($0 ~ /\);/) { values = 0 }
    next
}
{ print }
