# ==============================================================================
#  report_cells.tcl    standard cells by kind at each stage
# ==============================================================================

source flow/common.tcl


# ------------------------------------------------------------------------------
#  Kinds
# ------------------------------------------------------------------------------
# Clock-tree cells drive a clock net; an inverter counts for scan when its
# input comes straight from a flop's QN, since the scan flops have no Q.
proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[string match TAPCELL* $master]} {
        return tap
    }
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        return fill
    }
    if {[string match ICG* $master]} {
        return clock_gate
    }
    if {[[$inst getMaster] isSequential]} {
        return register
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        return clock_tree
    }
    if {[regexp {^hold[0-9]+$} $name]} {
        return hold
    }
    if {[regexp {^(BUF|HB)} $master]} {
        return repair
    }
    if {[regexp {^INV} $master]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
                    return scan_inverter
                }
            }
        }
    }
    return logic
}

# ------------------------------------------------------------------------------
#  Counts
# ------------------------------------------------------------------------------
set kinds {logic register scan_inverter clock_gate repair clock_tree hold tap fill macro}
set report $::env(CELL_REPORT)
if {![file exists $report]} {
    set out [open $report w]
    set header [format "%-16s" stage]
    foreach kind $kinds {
        append header [format " %9s" $kind]
    }
    append header [format " %9s %11s" cells cell_um2]
    puts $out $header
    close $out
}

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set counts {}
foreach kind $kinds {
    dict set counts $kind 0
}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    dict incr counts $kind
    if {$kind ni {macro fill}} {
        incr cells
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

set line [format "%-16s" [file rootname [file tail $::env(FLOW_INPUT)]]]
foreach kind $kinds {
    append line [format " %9d" [dict get $counts $kind]]
}
append line [format " %9d %11.0f" $cells $area]
set out [open $report a]
puts $out $line
close $out
puts $line
