# Pin list of a level's layout as CSV: name, direction, edge, layer and position in um.
# Usage: openroad -exit scripts/pin_list.tcl with DATABASE and PINS set in the environment.
set database $::env(DATABASE)
set output $::env(PINS)
read_db $database

set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set left [$die xMin]
set right [$die xMax]
set bottom [$die yMin]
set top [$die yMax]

set rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        error "port [$term getName] has no pin shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]

    # Edge nearest to the pin's centre
    set distances [list [expr {$y - $bottom}] south [expr {$top - $y}] north \
        [expr {$x - $left}] west [expr {$right - $x}] east]
    set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]

    set direction [string tolower [$term getIoType]]
    set position [expr {$nearest in {south north} ? $x : $y}]
    lappend rows [list $nearest $position [$term getName] $direction $layer \
        [format %.3f [expr {double($x) / $scale}]] [format %.3f [expr {double($y) / $scale}]]]
}

# Edge by edge, west to east along the south and north edges, south to north along the others
set file [open $output w]
puts $file "name,direction,edge,layer,x_um,y_um"
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row edge position name direction layer x y
    puts $file "$name,$direction,$edge,$layer,$x,$y"
}
close $file
puts "[llength $rows] pins written to $output"
