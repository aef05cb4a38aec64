# Pin shapes of a block's signal ports, as the committed pin file holds them

# Shape of each signal port: layer, rectangle in um and die edge, or the count of its shapes
# where it has none or several
proc pin_shapes {block} {
    set dbu [$block getDbUnitsPerMicron]
    set digits [expr {int(ceil(log10($dbu)))}]
    set die [$block getDieArea]
    set shapes [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] != 1} {
            dict set shapes [$bterm getName] "[llength $boxes] shapes"
            continue
        }
        set box [lindex $boxes 0]
        set edge inside
        if {[$box xMin] <= [$die xMin]} {
            set edge left
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge right
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge bottom
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge top
        }
        set record [list [[$box getTechLayer] getName]]
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            lappend record [format %.${digits}f [expr {double($value) / $dbu}]]
        }
        dict set shapes [$bterm getName] [lappend record $edge]
    }
    return $shapes
}

# Pin file as a dict from port to {layer x0 y0 x1 y1 edge}; an error names the first bad line
proc read_pin_file {path} {
    set file [open $path]
    set shapes [dict create]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields port layer x0 y0 x1 y1 edge
        if {[llength $fields] != 7 || ![string is double -strict $x0] || ![string is double -strict $y0] \
            || ![string is double -strict $x1] || ![string is double -strict $y1] || [dict exists $shapes $port]} {
            close $file
            error "$path line $number: $line"
        }
        dict set shapes $port [lrange $fields 1 end]
    }
    close $file
    return $shapes
}
