# Chain order by placement: strips that start and end at the south edge

# Elements are {name x y} in microns, blocks are boxes {x0 y0 x1 y1} of
# macros and empty areas. Every horizontal band of the core is split by x
# into two slices a chain, each with its share of the band's elements, so
# the strips follow the density and bend around blocks. A block keeps one
# boundary in all its bands, and a smaller gap in x takes the boundary
# nearest to it. The boundaries between chains are then evened out one
# element at a time for equal counts. A chain climbs its west half and comes
# back down its east half, and stitches over untangle are shortened by
# reversing a stretch where that helps. Stitches still over longest, where a
# strip runs past a macro or a pocket, are then repaired between chains. The
# result is a list of names a chain, west to east.
proc scan_order_chains {elements blocks chains band_height gap_width untangle longest} {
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
  # across it. A gap that a neighbouring boundary holds already is left
  # alone, because taking it too would empty a slice and make its chain
  # jump over the band.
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
        if {$index > $below && $index < $above} {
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
  set result [scan_order_repair $result $positions $longest 100 8]
  if {[llength [concat {*}$result]] != $total} {
    error "scan order: the chains hold [llength [concat {*}$result]] of $total elements"
  }
  return $result
}

# Neighbouring chains meet at the south edge, where one ends and the next
# starts. Where a strip wraps around a block, the repair and the even counts
# can leave a chain's first stitch, or its last, over longest while the
# element at that end lies close to the neighbour's end. Such an element
# moves to the neighbour, at most two a pair of chains.
proc scan_order_ends {chains positions longest} {
  for {set j 0} {$j + 1 < [llength $chains]} {incr j} {
    set west [lindex $chains $j]
    set east [lindex $chains [expr {$j + 1}]]
    set moved 0
    while {abs($moved) < 2 && [llength $west] > 2 && [llength $east] > 2} {
      set last [lindex $west end]
      set first [lindex $east 0]
      set join [scan_order_distance $positions $last $first]
      if {$join > $longest} {
        break
      }
      if {$moved >= 0 && [scan_order_distance $positions $first [lindex $east 1]] > $longest} {
        lappend west $first
        set east [lrange $east 1 end]
        incr moved
      } elseif {$moved <= 0 && [scan_order_distance $positions [lindex $west end-1] $last] > $longest} {
        set east [linsert $east 0 $last]
        set west [lrange $west 0 end-1]
        incr moved -1
      } else {
        break
      }
    }
    lset chains $j $west
    lset chains [expr {$j + 1}] $east
  }
  return $chains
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

# Stitches over longest, left after the strips, are repaired one at a time,
# the longest first. A stitch is shortened either by pulling a run of up to
# pull elements of another chain into it, or by handing the run of up to
# push elements next to it over to another chain, whichever leaves the
# shortest new stitch. The chain that gains pays back as many single
# elements to the other one, with no stitch over longest or over the new
# one, so the counts stay as the boundaries set them. A move that cannot be
# paid back is undone, unless the counts stay close. The ends of every chain
# stay where they are.
proc scan_order_repair {chains positions longest push pull} {
  set cell 5.0
  set state(journal) {}
  foreach chain_elements $chains {
    set chain [llength [array names head]]
    set head($chain) [lindex $chain_elements 0]
    set tail($chain) [lindex $chain_elements end]
    set state(count,$chain) [llength $chain_elements]
    set original($chain) $state(count,$chain)
    set previous ""
    foreach name $chain_elements {
      lassign [dict get $positions $name] px($name) py($name)
      lappend grid([expr {int($px($name) / $cell)}],[expr {int($py($name) / $cell)}]) $name
      set state(owner,$name) $chain
      set state(prev,$name) $previous
      set state(next,$name) ""
      if {$previous ne ""} {
        set state(next,$previous) $name
      }
      set previous $name
    }
  }

  # long stitches by their first element
  foreach name [array names px] {
    set next $state(next,$name)
    if {$next ne "" && abs($px($name) - $px($next)) + abs($py($name) - $py($next)) > $longest} {
      set long($name) 1
    }
  }

  while {1} {
    set worst 0.0
    set a ""
    foreach name [array names long] {
      set b $state(next,$name)
      set length [expr {abs($px($name) - $px($b)) + abs($py($name) - $py($b))}]
      if {$length > $worst && ![info exists given_up($name,$b)]} {
        set worst $length
        set a $name
      }
    }
    if {$a eq ""} {
      break
    }
    set b $state(next,$a)
    set best [scan_order_repair_move state px py grid $cell head tail $a $b $worst $push $pull]
    if {$best eq ""} {
      set given_up($a,$b) 1
      continue
    }
    lassign $best score segment from to slot_first slot_second
    scan_order_repair_shift state $segment $from $to $slot_first $slot_second
    set paid [scan_order_repair_give state px py grid $cell head tail $to $from $segment [llength $segment] \
      [expr {max($longest, $score)}] [list $px($a) $px($b)] [list $py($a) $py($b)]]

    # Where the two chains touch nowhere else, as for a flop left far from
    # its strip, a chain may end up to two elements off its count, which
    # keeps the spread well inside a percent.
    if {!$paid} {
      set paid 1
      foreach chain [array names original] {
        if {abs($state(count,$chain) - $original($chain)) > 2} {
          set paid 0
        }
      }
    }
    set touched {}
    foreach entry [lreverse $state(journal)] {
      lassign $entry key old
      if {!$paid} {
        set state($key) $old
      }
      if {[regexp {^(next|prev),(.*)$} $key -> link name]} {
        lappend touched $name
        if {$old ne ""} {
          lappend touched $old
        }
      }
    }
    set state(journal) {}
    if {!$paid} {
      set given_up($a,$b) 1
      continue
    }
    foreach name $touched {
      foreach source [list $name $state(prev,$name)] {
        if {$source eq ""} {
          continue
        }
        set next $state(next,$source)
        if {$next ne "" && abs($px($source) - $px($next)) + abs($py($source) - $py($next)) > $longest} {
          set long($source) 1
        } else {
          unset -nocomplain long($source)
        }
      }
    }
  }

  set result {}
  foreach chain [lsort -integer [array names head]] {
    set order {}
    for {set name $head($chain)} {$name ne ""} {set name $state(next,$name)} {
      lappend order $name
    }
    lappend result $order
  }
  return $result
}

# The best move for the stitch from a to b of length worst, as {score
# segment from to first second}, where segment goes between first and
# second, or an empty list
proc scan_order_repair_move {stateName pxName pyName gridName cell headName tailName a b worst push pull} {
  upvar 1 $stateName state $pxName px $pyName py $gridName grid $headName head $tailName tail
  set chain $state(owner,$a)
  set best ""
  set best_score $worst
  set best_added 0.0

  # runs of other chains near the stitch, pulled in
  foreach candidate [scan_order_repair_near grid $cell [list $px($a) $px($b)] [list $py($a) $py($b)] 0] {
    set owner $state(owner,$candidate)
    if {$owner == $chain || $candidate eq $head($owner) || $candidate eq $tail($owner)} {
      continue
    }
    set segment {}
    set before $state(prev,$candidate)
    set end $candidate
    for {set k 0} {$k < $pull && $end ne $tail($owner)} {incr k} {
      lappend segment $end
      set end $state(next,$end)
      set joined [expr {abs($px($before) - $px($end)) + abs($py($before) - $py($end))}]
      if {$joined >= $best_score} {
        continue
      }
      foreach ordered [list $segment [lreverse $segment]] {
        set s [lindex $ordered 0]
        set t [lindex $ordered end]
        set in [expr {abs($px($a) - $px($s)) + abs($py($a) - $py($s))}]
        set out [expr {abs($px($t) - $px($b)) + abs($py($t) - $py($b))}]
        set score [expr {max($joined, $in, $out)}]
        set added [expr {$in + $out + $joined - $worst \
          - abs($px($before) - $px($candidate)) - abs($py($before) - $py($candidate)) \
          - abs($px([lindex $segment end]) - $px($end)) - abs($py([lindex $segment end]) - $py($end))}]
        if {$score < $best_score || ($score == $best_score && $best ne "" && $added < $best_added)} {
          set best [list $score $ordered $owner $chain $a $b]
          set best_score $score
          set best_added $added
        }
      }
    }
  }

  # runs of this chain on either side of the stitch, handed over
  foreach direction {next prev} {
    set segment {}
    set end [expr {$direction eq "next" ? $b : $a}]
    for {set k 0} {$k < $push} {incr k} {
      if {$end eq $head($chain) || $end eq $tail($chain)} {
        break
      }
      lappend segment $end
      set beyond $state($direction,$end)
      set stay [expr {$direction eq "next" ? $a : $b}]
      set joined [expr {abs($px($stay) - $px($beyond)) + abs($py($stay) - $py($beyond))}]
      set end $beyond
      if {$joined >= $best_score} {
        continue
      }
      set removed [expr {$worst - $joined \
        + abs($px([lindex $segment end]) - $px($beyond)) + abs($py([lindex $segment end]) - $py($beyond))}]
      set first [lindex $segment 0]
      set last [lindex $segment end]
      foreach candidate [concat [scan_order_repair_near grid $cell $px($first) $py($first) 1] \
          [scan_order_repair_near grid $cell $px($last) $py($last) 1]] {
        set owner $state(owner,$candidate)
        if {$owner == $chain} {
          continue
        }
        foreach slot [list [list $state(prev,$candidate) $candidate] [list $candidate $state(next,$candidate)]] {
          lassign $slot u w
          if {$u eq "" || $w eq ""} {
            continue
          }
          set base [expr {abs($px($u) - $px($w)) + abs($py($u) - $py($w))}]
          foreach ordered [list $segment [lreverse $segment]] {
            set s [lindex $ordered 0]
            set t [lindex $ordered end]
            set in [expr {abs($px($u) - $px($s)) + abs($py($u) - $py($s))}]
            set out [expr {abs($px($t) - $px($w)) + abs($py($t) - $py($w))}]
            set score [expr {max($joined, $in, $out)}]
            set added [expr {$in + $out - $base - $removed}]
            if {$score < $best_score || ($score == $best_score && $best ne "" && $added < $best_added)} {
              set best [list $score $ordered $chain $owner $u $w]
              set best_score $score
              set best_added $added
            }
          }
        }
      }
    }
  }
  return $best
}

# Elements on the grid in the box around the given xs and ys, widened by
# margin cells
proc scan_order_repair_near {gridName cell xs ys margin} {
  upvar 1 $gridName grid
  set i0 [expr {int([::tcl::mathfunc::min {*}$xs] / $cell) - $margin}]
  set i1 [expr {int([::tcl::mathfunc::max {*}$xs] / $cell) + $margin}]
  set j0 [expr {int([::tcl::mathfunc::min {*}$ys] / $cell) - $margin}]
  set j1 [expr {int([::tcl::mathfunc::max {*}$ys] / $cell) + $margin}]
  set found {}
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      if {[info exists grid($i,$j)]} {
        lappend found {*}$grid($i,$j)
      }
    }
  }
  return $found
}

# Move an ordered run of elements from one chain between two elements of
# another, recording every change for an undo
proc scan_order_repair_shift {stateName segment from to first second} {
  upvar 1 $stateName state
  foreach name $segment {
    if {[lsearch -exact $segment $state(prev,$name)] < 0} {
      set outer_prev $state(prev,$name)
    }
    if {[lsearch -exact $segment $state(next,$name)] < 0} {
      set outer_next $state(next,$name)
    }
  }
  set changes [list [list next,$outer_prev $outer_next] [list prev,$outer_next $outer_prev]]
  set previous $first
  foreach name $segment {
    lappend changes [list next,$previous $name] [list prev,$name $previous] [list owner,$name $to]
    set previous $name
  }
  lappend changes [list next,$previous $second] [list prev,$second $previous]
  lappend changes [list count,$from [expr {$state(count,$from) - [llength $segment]}]]
  lappend changes [list count,$to [expr {$state(count,$to) + [llength $segment]}]]
  foreach change $changes {
    lassign $change key value
    lappend state(journal) [list $key $state($key)]
    set state($key) $value
  }
}

# Hand count single elements of one chain to another, the cheapest first,
# none of them in keep and no new stitch over longest. The search starts
# near the given xs and ys and widens when it finds nothing more. Returns
# whether all were found.
proc scan_order_repair_give {stateName pxName pyName gridName cell headName tailName from to keep count longest xs ys} {
  upvar 1 $stateName state $pxName px $pyName py $gridName grid $headName head $tailName tail
  set margins {3 10 1000}
  while {$count > 0} {
    set margin [lindex $margins 0]
    set offers {}
    foreach name [scan_order_repair_near grid $cell $xs $ys $margin] {
      if {$state(owner,$name) != $from || $name eq $head($from) || $name eq $tail($from) || $name in $keep} {
        continue
      }
      set before $state(prev,$name)
      set after $state(next,$name)
      set joined [expr {abs($px($before) - $px($after)) + abs($py($before) - $py($after))}]
      if {$joined > $longest} {
        continue
      }
      set removed [expr {abs($px($before) - $px($name)) + abs($py($before) - $py($name)) \
        + abs($px($name) - $px($after)) + abs($py($name) - $py($after)) - $joined}]
      set i [expr {int($px($name) / $cell)}]
      set j [expr {int($py($name) / $cell)}]
      foreach key [list [expr {$i - 1}],[expr {$j - 1}] $i,[expr {$j - 1}] [expr {$i + 1}],[expr {$j - 1}] \
          [expr {$i - 1}],$j $i,$j [expr {$i + 1}],$j \
          [expr {$i - 1}],[expr {$j + 1}] $i,[expr {$j + 1}] [expr {$i + 1}],[expr {$j + 1}]] {
        if {![info exists grid($key)]} {
          continue
        }
        foreach candidate $grid($key) {
          if {$state(owner,$candidate) != $to} {
            continue
          }
          foreach u [list $state(prev,$candidate) $candidate] w [list $candidate $state(next,$candidate)] {
            if {$u eq "" || $w eq ""} {
              continue
            }
            set in [expr {abs($px($u) - $px($name)) + abs($py($u) - $py($name))}]
            set out [expr {abs($px($name) - $px($w)) + abs($py($name) - $py($w))}]
            if {$in <= $longest && $out <= $longest} {
              set added [expr {$in + $out - abs($px($u) - $px($w)) - abs($py($u) - $py($w)) - $removed}]
              lappend offers [list $added $name $u $w]
            }
          }
        }
      }
    }

    # Chosen elements are never neighbours, and take one slot each, so
    # every offer still holds when the others are made.
    set chosen {}
    set used {}
    foreach offer [lsort -real -index 0 $offers] {
      lassign $offer added name u w
      if {[dict exists $used $name] || [dict exists $used $state(prev,$name)] || [dict exists $used $state(next,$name)]
          || [dict exists $used slot,$u]} {
        continue
      }
      dict set used $name 1
      dict set used slot,$u 1
      lappend chosen [list $name $u $w]
      if {[llength $chosen] == $count} {
        break
      }
    }
    if {[llength $chosen] == 0} {
      set margins [lrange $margins 1 end]
      if {[llength $margins] == 0} {
        return 0
      }
      continue
    }
    foreach move $chosen {
      lassign $move name u w
      scan_order_repair_shift state [list $name] $from $to $u $w
    }
    incr count [expr {-[llength $chosen]}]
  }
  return 1
}

# Where legal placement will put a cell that global placement left on a
# macro's keep-out: out along x or y, whichever is shorter, past every box
# {x0 y0 x1 y1} in the way
proc scan_order_clear {x y boxes} {
  set inside 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return [list $x $y]
  }
  set best_move ""
  foreach {step_x step_y} {-1 0 1 0 0 -1 0 1} {
    set px $x
    set py $y
    set moved 1
    while {$moved} {
      set moved 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
          set px [expr {$step_x < 0 ? $x0 : ($step_x > 0 ? $x1 : $px)}]
          set py [expr {$step_y < 0 ? $y0 : ($step_y > 0 ? $y1 : $py)}]
          set moved 1
        }
      }
    }
    set move [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_move eq "" || $move < $best_move} {
      set best [list $px $py]
      set best_move $move
    }
  }
  return $best
}
