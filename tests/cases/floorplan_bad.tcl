# ==============================================================================
#  floorplan_bad.tcl    floorplan faults the check must find
# ==============================================================================
# Sourced into the placed design by the floorplan check, which must then fail
# on the orientation of one macro, a data macro in the other bank's columns,
# the order of two south pins, a chain and the share of SLVT cells.

set block [ord::get_db_block]

# Data macro 0 of each bank change places
set swap {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_data[^0-9]*0[^0-9]} [$inst getName]]} {
        lappend swap $inst
    }
}
if {[llength $swap] != 2} {
    error "floorplan_bad: [llength $swap] data macros of index 0, 2 expected"
}
lassign $swap first second
set first_place  [concat [$first getLocation] [$first getOrient]]
set second_place [concat [$second getLocation] [$second getOrient]]
foreach inst $swap place [list $second_place $first_place] {
    $inst setPlacementStatus PLACED
    $inst setOrient [lindex $place 2]
    $inst setLocation [lindex $place 0] [lindex $place 1]
    $inst setPlacementStatus FIRM
}

# West column macro turned to face west
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

# req_valid and req_ready change places
set first  [lindex [[$block findBTerm req_valid] getBPins] 0]
set second [lindex [[$block findBTerm req_ready] getBPins] 0]
set first_box  [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set layer [$first_box getTechLayer]
set first_rect  [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
set first  [odb::dbBPin_create [$block findBTerm req_valid]]
set second [odb::dbBPin_create [$block findBTerm req_ready]]
odb::dbBox_create $first  $layer {*}$second_rect
odb::dbBox_create $second $layer {*}$first_rect
$first  setPlacementStatus PLACED
$second setPlacementStatus PLACED

# One scan flop taken off its chain
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

# Two cells in five swapped to their SLVT twins, over the 32% limit
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set seen 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} continue
    if {[incr seen] % 5 >= 2} continue
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
