# ============================================================================
# scan_broken_link.awk : one scan flop's input tied low
# ============================================================================

# The thousandth scan input of the netlist loses its link to the flop before
# it, so that its chain passes no pattern.
/\.SI\(/ {
    count++
    if (count == 1000) {
        sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
    }
}

{ print }
