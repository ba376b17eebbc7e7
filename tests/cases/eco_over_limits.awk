# ============================================================================
# eco_over_limits.awk : an ECO DEF past the change, SLVT and macro limits
# ============================================================================

# Two standard cells in five swap to their SLVT twins, which changes 40% of
# the cells and makes 40% of them SLVT, and the first macro moves one
# micron east.
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }

inside && /^ *- / && $3 ~ /_ASAP7_75t_[LR]$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ {
    if (count++ % 5 < 2) {
        sub(/_ASAP7_75t_[LR] /, "_ASAP7_75t_SL ")
    }
}

inside && /^ *- / && $3 ~ /^fakeram/ && !moved {
    match($0, /\( [0-9-]+ /)
    x = substr($0, RSTART + 2, RLENGTH - 3) + 1000
    $0 = substr($0, 1, RSTART + 1) x substr($0, RSTART + RLENGTH - 1)
    moved = 1
}

{ print }
