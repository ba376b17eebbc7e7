# ==============================================================================
#  pins.tcl    south and west edge pins
# ==============================================================================

source flow/common.tcl
read_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
#  South edge, network interface order
# ------------------------------------------------------------------------------
# The ports follow the order of the network interface, each bus from bit 0,
# and are spread evenly across the core width on the M5 tracks, so that the
# wide buses reach every bank's channel.
proc port_bits {port} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            return [list $name]
        }
        if {[string match "$port\\\[*\\\]" $name] && [regexp {\[([0-9]+)\]$} $name -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    if {![llength $bits]} {
        error "pins: port $port of the pin order is not in the design"
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

set south_pins {}
set order [open $pin_order_file]
foreach line [split [read $order] "\n"] {
    set port [string trim $line]
    if {$port eq "" || [string index $port 0] eq "#"} continue
    lappend south_pins {*}[port_bits $port]
}
close $order

set south_layer [lindex $south_pin_layers 0]
set track_pitch 0.048
set track_offset 0.012
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set step  [expr {floor($core_width / [llength $south_pins] / $track_pitch) * $track_pitch}]
set first [expr {$core_left + ($core_width - $step * ([llength $south_pins] - 1)) / 2}]
set first [expr {round(($first - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
foreach name $south_pins {
    place_pin -pin_name $name -layer $south_layer -location [list $first 0] -force_to_die_boundary
    set first [expr {$first + $step}]
}

# ------------------------------------------------------------------------------
#  West edge, within the south band
# ------------------------------------------------------------------------------
# The band ends where the lowest macro starts.
set band_top [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set west_ports {}
foreach pattern $west_pins {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend west_ports [$bterm getName]
        }
    }
}
set band_bottom [expr {[$core yMin] / double($dbu)}]
set_io_pin_constraint -pin_names $west_ports -region left:$band_bottom-[expr {$band_top - $macro_halo}]

# ------------------------------------------------------------------------------
#  Placement of the pins
# ------------------------------------------------------------------------------
set all_placed [llength [concat $south_pins $west_ports]]
if {$all_placed != [llength [$block getBTerms]]} {
    error "pins: $all_placed of [llength [$block getBTerms]] ports have an edge"
}
place_pins -hor_layers $west_pin_layers -ver_layers $south_pin_layers

write_stage
