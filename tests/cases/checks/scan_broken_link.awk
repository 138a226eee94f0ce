# Ties the scan input of the 100th scan flop low, which cuts its chain in two.
/^ *sg13g2_sdf/ { flop++ }
flop == 100 && !done && /\.SCD\(/ {
    sub(/\.SCD\([^)]*\)/, ".SCD(1'b0)")
    done = 1
}
{ print }
