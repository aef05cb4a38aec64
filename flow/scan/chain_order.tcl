# Chain order by placement: strips that start and end at the south edge

# Elements are {name x y} in microns, blocks are boxes {x0 y0 x1 y1} of
# macros and empty areas. Every horizontal band of the core is split by x
# into two slices a chain, each with its share of the band's elements, so
# the strips follow the density and bend around blocks. A block keeps one
# boundary in all its bands, and a smaller gap in x takes the boundary
# nearest to it. The boundaries between chains are then evened out one
# element at a time for equal counts. A chain climbs its west half and comes
# back down its east half, and stitches over untangle are shortened by
# reversing a stretch where that helps. The result is a list of names a
# chain, west to east.
proc scan_order_chains {elements blocks chains band_height gap_width untangle} {
  set halves [expr {2 * $chains}]
  set positions {}
  foreach element $elements {
    dict set positions [lindex $element 0] [lrange $element 1 2]
  }
  set total [llength $elements]
  if {$total < 4 * $halves} {
    error "scan order: $total elements are too few for $chains chains"
  }

  # bands, south to north
  set bottom [::tcl::mathfunc::min {*}[lmap element $elements {lindex $element 2}]]
  foreach element $elements {
    set band [expr {int(([lindex $element 2] - $bottom) / $band_height)}]
    lappend members($band) $element
  }
  set bands [lsort -integer [array names members]]
  foreach band $bands {
    set row($band) [lsort -real -index 1 $members($band)]
    set xs($band) [lmap element $row($band) {lindex $element 1}]
    set size($band) [llength $row($band)]
    set gaps($band) {}
    for {set i 1} {$i < $size($band)} {incr i} {
      set gap [expr {[lindex $xs($band) $i] - [lindex $xs($band) [expr {$i - 1}]]}]
      if {$gap > $gap_width} {
        lappend gaps($band) $i $gap
      }
    }
  }

  # Each block keeps one boundary between the halves of a chain in every
  # band it spans, the one nearest its share of those bands, so that the
  # strips on either side stay on their side and the chain there wraps
  # around the block.
  set ranked {}
  foreach box $blocks {
    lassign $box x0 y0 x1 y1
    set middle [expr {0.5 * ($x0 + $x1)}]
    set share 0.0
    set spanned 0
    foreach band $bands {
      if {[scan_order_overlaps $band $bottom $band_height $y0 $y1]} {
        set share [expr {$share + double([lsearch -bisect -real -sorted $xs($band) $middle] + 1) / $size($band)}]
        incr spanned
      }
    }
    if {$spanned > 0} {
      set j [expr {2 * int(floor($share / $spanned * $chains)) + 1}]
      lappend ranked [list $middle $y0 $y1 [expr {min(max($j, 1), $halves - 1)}]]
    }
  }
  set placed {}
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry middle y0 y1 j
    foreach other $placed {
      lassign $other other_middle other_y0 other_y1 other_j
      if {$y0 < $other_y1 && $other_y0 < $y1 && $j <= $other_j} {
        set j [expr {$other_j + 2}]
      }
    }
    if {$j < $halves} {
      lappend placed [list $middle $y0 $y1 $j]
    }
  }

  # Shares of each band between the blocks' boundaries. A gap in x that is
  # no block goes to the free boundary nearest to it, so no slice reaches
  # across it.
  foreach band $bands {
    set anchors [list [list 0 0] [list $halves $size($band)]]
    for {set j 0} {$j <= $halves} {incr j} {
      set held($band,$j) [expr {$j == 0 || $j == $halves}]
    }
    foreach entry $placed {
      lassign $entry middle y0 y1 j
      if {[scan_order_overlaps $band $bottom $band_height $y0 $y1]} {
        lappend anchors [list $j [expr {[lsearch -bisect -real -sorted $xs($band) $middle] + 1}]]
        set held($band,$j) 1
      }
    }
    set anchors [lsort -integer -index 0 $anchors]
    foreach low [lrange $anchors 0 end-1] high [lrange $anchors 1 end] {
      lassign $low j0 i0
      lassign $high j1 i1
      set i1 [expr {max($i0, $i1)}]
      for {set j $j0} {$j <= $j1} {incr j} {
        set cut($band,$j) [expr {round($i0 + double($i1 - $i0) * ($j - $j0) / ($j1 - $j0))}]
      }
    }
    for {set j 1} {$j <= $halves} {incr j} {
      set cut($band,$j) [expr {min(max($cut($band,$j), $cut($band,[expr {$j - 1}])), $size($band))}]
    }
    set slice [expr {double($size($band)) / $halves}]
    foreach {index gap} $gaps($band) {
      set nearest [expr {round($index / $slice)}]
      if {$nearest % 2 == 0 && abs($index - $nearest * $slice) > 0.2 * $slice} {
        set nearest [expr {$index > $nearest * $slice ? $nearest + 1 : $nearest - 1}]
      }
      set nearest [expr {min(max($nearest, 1), $halves - 1)}]
      if {$held($band,$nearest)} {
        continue
      }
      if {![info exists taken($band,$nearest)] || $gap > $taken($band,$nearest)} {
        set below $cut($band,[expr {$nearest - 1}])
        set above $cut($band,[expr {$nearest + 1}])
        if {$index >= $below && $index <= $above} {
          set cut($band,$nearest) $index
          set taken($band,$nearest) $gap
        }
      }
    }
  }

  # equal counts between chains
  for {set j 2} {$j < $halves} {incr j 2} {
    set missing [expr {round(double($j) * $total / $halves)}]
    foreach band $bands {
      incr missing [expr {-$cut($band,$j)}]
    }
    while {$missing != 0} {
      set best ""
      foreach band $bands {
        if {$held($band,$j)} {
          continue
        }
        if {$missing > 0} {
          if {$cut($band,$j) >= $cut($band,[expr {$j + 1}])} {
            continue
          }
          set index $cut($band,$j)
        } else {
          if {$cut($band,$j) <= $cut($band,[expr {$j - 1}])} {
            continue
          }
          set index [expr {$cut($band,$j) - 1}]
        }
        set step [scan_order_step $xs($band) $index]
        if {$best eq "" || $step < $best_step} {
          set best $band
          set best_step $step
        }
      }
      if {$best eq ""} {
        error "scan order: cannot balance the boundary after chain [expr {$j / 2 - 1}]"
      }
      set sign [expr {$missing > 0 ? 1 : -1}]
      incr cut($best,$j) $sign
      incr missing [expr {-$sign}]
    }
  }

  # up the west half, down the east half, each band in rows
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set west [expr {2 * $chain}]
    set middle [expr {$west + 1}]
    set east [expr {$west + 2}]
    set order {}
    foreach band $bands {
      set slice [lrange $row($band) $cut($band,$west) [expr {$cut($band,$middle) - 1}]]
      set from [expr {[llength $order] > 0 ? [lindex [dict get $positions [lindex $order end]] 0] : ""}]
      lappend order {*}[scan_order_rows $slice 1 $from]
    }
    foreach band [lreverse $bands] {
      set slice [lrange $row($band) $cut($band,$middle) [expr {$cut($band,$east) - 1}]]
      set from [expr {[llength $order] > 0 ? [lindex [dict get $positions [lindex $order end]] 0] : ""}]
      lappend order {*}[scan_order_rows $slice 0 $from]
    }
    lappend result [scan_order_untangle $order $positions $untangle]
  }
  if {[llength [concat {*}$result]] != $total} {
    error "scan order: the chains hold [llength [concat {*}$result]] of $total elements"
  }
  return $result
}

# Shorten the longest stitches of one chain by reversing a stretch of it, as
# long as that makes both new stitches shorter than the old one. The ends of
# the chain stay where they are.
proc scan_order_untangle {order positions longest} {
  set count [llength $order]
  for {set round 0} {$round < 4 * $count} {incr round} {
    set worst 0.0
    set at -1
    for {set i 0} {$i + 1 < $count} {incr i} {
      set length [scan_order_distance $positions [lindex $order $i] [lindex $order [expr {$i + 1}]]]
      if {$length > $worst} {
        set worst $length
        set at $i
      }
    }
    if {$worst <= $longest} {
      break
    }
    set a [lindex $order $at]
    set b [lindex $order [expr {$at + 1}]]
    set best $worst
    set best_move {}
    for {set k 0} {$k + 1 < $count} {incr k} {
      if {$k == $at} {
        continue
      }
      set c [lindex $order $k]
      set d [lindex $order [expr {$k + 1}]]
      if {$k > $at} {
        set first [scan_order_distance $positions $a $c]
        set second [scan_order_distance $positions $b $d]
        set move [list [expr {$at + 1}] $k]
      } else {
        set first [scan_order_distance $positions $c $a]
        set second [scan_order_distance $positions $d $b]
        set move [list [expr {$k + 1}] $at]
      }
      set new [expr {max($first, $second)}]
      if {$new < $best} {
        set best $new
        set best_move $move
      }
    }
    if {$best_move eq ""} {
      break
    }
    lassign $best_move from to
    set order [lreplace $order $from $to {*}[lreverse [lrange $order $from $to]]]
  }
  return $order
}

proc scan_order_distance {positions a b} {
  lassign [dict get $positions $a] xa ya
  lassign [dict get $positions $b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Areas with no element, on a grid of pitch, as boxes {x0 y0 x1 y1} at
# least least wide and tall. Logic without flops (a multiplier array, say)
# leaves such holes, which the strips treat like macros.
proc scan_order_holes {elements pitch least} {
  set xs [lmap element $elements {lindex $element 1}]
  set ys [lmap element $elements {lindex $element 2}]
  set left [::tcl::mathfunc::min {*}$xs]
  set bottom [::tcl::mathfunc::min {*}$ys]
  set columns [expr {int(([::tcl::mathfunc::max {*}$xs] - $left) / $pitch) + 1}]
  set rows [expr {int(([::tcl::mathfunc::max {*}$ys] - $bottom) / $pitch) + 1}]
  set full [lrepeat [expr {$columns * $rows}] 0]
  foreach x $xs y $ys {
    lset full [expr {int(($y - $bottom) / $pitch) * $columns + int(($x - $left) / $pitch)}] 1
  }
  set boxes {}
  for {set k 0} {$k < $columns * $rows} {incr k} {
    if {[lindex $full $k]} {
      continue
    }
    lset full $k 1
    set stack [list $k]
    set i0 [set i1 [expr {$k % $columns}]]
    set j0 [set j1 [expr {$k / $columns}]]
    while {[llength $stack] > 0} {
      set node [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set i [expr {$node % $columns}]
      set j [expr {$node / $columns}]
      set i0 [expr {min($i0, $i)}]
      set i1 [expr {max($i1, $i)}]
      set j0 [expr {min($j0, $j)}]
      set j1 [expr {max($j1, $j)}]
      foreach {di dj} {-1 0 1 0 0 -1 0 1} {
        set ni [expr {$i + $di}]
        set nj [expr {$j + $dj}]
        if {$ni >= 0 && $ni < $columns && $nj >= 0 && $nj < $rows && ![lindex $full [expr {$nj * $columns + $ni}]]} {
          lset full [expr {$nj * $columns + $ni}] 1
          lappend stack [expr {$nj * $columns + $ni}]
        }
      }
    }
    set width [expr {($i1 - $i0 + 1) * $pitch}]
    set height [expr {($j1 - $j0 + 1) * $pitch}]
    if {$width >= $least && $height >= $least} {
      lappend boxes [list [expr {$left + $i0 * $pitch}] [expr {$bottom + $j0 * $pitch}] \
        [expr {$left + ($i1 + 1) * $pitch}] [expr {$bottom + ($j1 + 1) * $pitch}]]
    }
  }
  return $boxes
}

# Boxes {x0 y0 x1 y1} joined into blocks where they stand closer than
# channel apart, as one bounding box each
proc scan_order_blocks {boxes channel} {
  set blocks $boxes
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $blocks {
      lassign $box x0 y0 x1 y1
      set joined 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        lassign [lindex $result $i] a0 b0 a1 b1
        if {$x0 < $a1 + $channel && $a0 < $x1 + $channel && $y0 < $b1 + $channel && $b0 < $y1 + $channel} {
          lset result $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set blocks $result
  }
  return $blocks
}

# Whether a band reaches into the y range of a block
proc scan_order_overlaps {band bottom band_height y0 y1} {
  set low [expr {$bottom + $band * $band_height}]
  return [expr {$low < $y1 && $low + $band_height > $y0}]
}

# How far in x the element at index is from its neighbours
proc scan_order_step {xs index} {
  set x [lindex $xs $index]
  set before [expr {$index > 0 ? [lindex $xs [expr {$index - 1}]] : $x}]
  set after [expr {$index + 1 < [llength $xs] ? [lindex $xs [expr {$index + 1}]] : $x}]
  return [expr {max($x - $before, $after - $x)}]
}

# Names of a slice in rows of about one micron, climbing or descending, in
# alternate directions. The first row starts at the end nearer to from, the
# x of the element before the slice.
proc scan_order_rows {slice up from} {
  set sorted [lsort -real -index 2 [expr {$up ? "-increasing" : "-decreasing"}] $slice]
  set rows {}
  set line {}
  set line_y ""
  foreach element $sorted {
    set y [lindex $element 2]
    if {$line_y ne "" && abs($y - $line_y) > 1.0} {
      lappend rows $line
      set line {}
      set line_y ""
    }
    if {$line_y eq ""} {
      set line_y $y
    }
    lappend line $element
  }
  if {[llength $line] > 0} {
    lappend rows $line
  }
  set flip 0
  if {$from ne "" && [llength $rows] > 0} {
    set xs [lmap element [lindex $rows 0] {lindex $element 1}]
    set flip [expr {abs([::tcl::mathfunc::max {*}$xs] - $from) < abs([::tcl::mathfunc::min {*}$xs] - $from)}]
  }
  set names {}
  foreach line $rows {
    set ordered [lsort -real -index 1 [expr {$flip ? "-decreasing" : "-increasing"}] $line]
    lappend names {*}[lmap element $ordered {lindex $element 0}]
    set flip [expr {!$flip}]
  }
  return $names
}
