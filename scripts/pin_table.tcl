# ==============================================================================
# pin_table.tcl  Signal pins by edge, as a table for the integration notes
# ==============================================================================
# openroad -exit -no_init scripts/pin_table.tcl  (PIN_TABLE_DB names another
# database than build/back/final.odb)

set database [expr {[info exists ::env(PIN_TABLE_DB)] ? $::env(PIN_TABLE_DB) : "build/back/final.odb"}]
if {![file readable $database]} {
    puts "pin_table: cannot read $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Each edge of the die polygon, named by the side of the bounding box that it
# lies on, or as an edge of the notch
set outline [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$outline size]} {incr index} {
    lappend points [$outline get $index]
}
set box [$block getDieArea]
set edges {}
foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set x0 [$first getX]
    set y0 [$first getY]
    set x1 [$second getX]
    set y1 [$second getY]
    if {$x0 == $x1} {
        set position [format "x = %.3f" [expr {$x0 / double($dbu)}]]
        if {$x0 == [$box xMin]} {
            set name west
        } elseif {$x0 == [$box xMax]} {
            set name east
        } else {
            set name "notch, $position"
        }
    } else {
        set position [format "y = %.3f" [expr {$y0 / double($dbu)}]]
        if {$y0 == [$box yMin]} {
            set name south
        } elseif {$y0 == [$box yMax]} {
            set name north
        } else {
            set name "notch, $position"
        }
    }
    lappend edges [list $name $x0 $y0 $x1 $y1]
}

# The edge that a pin shape touches, and the pin's place along it in um
proc pin_edge {shape} {
    global edges dbu
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    foreach edge $edges {
        lassign $edge name x0 y0 x1 y1
        if {$x0 == $x1 && [$shape xMin] <= $x0 && $x0 <= [$shape xMax]
            && min($y0, $y1) <= $y && $y <= max($y0, $y1)} {
            return [list $name [expr {$y / double($dbu)}]]
        }
        if {$y0 == $y1 && [$shape yMin] <= $y0 && $y0 <= [$shape yMax]
            && min($x0, $x1) <= $x && $x <= max($x0, $x1)} {
            return [list $name [expr {$x / double($dbu)}]]
        }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bit 0
    if {![regexp {^(.*)\[(\d+)\]$} $name -> port bit]} {
        set port $name
    }
    set shapes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
    if {[llength $shapes] != 1} {
        puts "pin_table: $name has [llength $shapes] shapes"
        exit 1
    }
    set shape [lindex $shapes 0]
    set place [pin_edge $shape]
    if {![llength $place]} {
        puts "pin_table: $name lies on no edge of the die"
        exit 1
    }
    lassign $place edge along
    dict lappend ports $port [list $bit $edge [[$shape getTechLayer] getName] $along]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
# One row a port and edge, ordered by edge and place, with the place of the
# lowest and the highest bit
set rows {}
dict for {port bits} $ports {
    foreach edge [lsort -unique [lmap bit $bits {lindex $bit 1}]] {
        set own [lsort -integer -index 0 [lmap bit $bits {expr {[lindex $bit 1] eq $edge ? $bit : [continue]}}]]
        set layers [join [lsort -unique [lmap bit $own {lindex $bit 2}]] ", "]
        set width [llength $own]
        set low [format "%.3f" [lindex $own 0 3]]
        set high [format "%.3f" [lindex $own end 3]]
        set label "``$port\[[lindex $own end 0]:[lindex $own 0 0]\]``"
        if {$width == 1} {
            set high ""
            set label "``$port``"
        }
        set start [tcl::mathfunc::min {*}[lmap bit $own {lindex $bit 3}]]
        lappend rows [list $edge $start $label $width $layers $low $high]
    }
}
proc rank {edge} {
    expr {[string match notch* $edge] ? 2 : [lsearch {west north notch east south} $edge]}
}
set rows [lsort -command {apply {{a b} {
    set order [expr {[rank [lindex $a 0]] - [rank [lindex $b 0]]}]
    if {!$order} {
        set order [string compare [lindex $a 0] [lindex $b 0]]
    }
    expr {$order ? $order : [lindex $a 1] < [lindex $b 1] ? -1 : 1}
}}} $rows]

set header {Edge Port Bits Layers {Lowest bit (um)} {Highest bit (um)}}
set table [lmap row $rows {list [lindex $row 0] {*}[lrange $row 2 end]}]
set widths {}
foreach column {0 1 2 3 4 5} {
    set width [string length [lindex $header $column]]
    foreach row $table {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc line {cells widths} {
    string trimright [join [lmap cell $cells width $widths {format "%-*s" $width $cell}] "  "]
}
puts $rule
puts [line $header $widths]
puts $rule
foreach row $table {
    puts [line $row $widths]
}
puts $rule
