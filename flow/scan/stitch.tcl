# Scan chain stitch, after the first global placement
source [file join [file dirname [info script]] scan_clock.tcl]
source [file join [file dirname [info script]] chain_order.tcl]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set chain_dir $::env(SCAN_CHAIN_DIR)
file mkdir $chain_dir

# scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "scan stitch: the design has no scan_in ports"
}

# scan flops on clk, with their clock domain and place
set flops {}
set unscanned 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(S?)DFF?(ASR)?([HL])} $cell -> scan reset edge]} {
    continue
  }
  set source [scan_clock_source [$inst findITerm CLK]]
  if {[lindex $source 0] ne "clk"} {
    continue
  }
  if {$scan eq ""} {
    incr unscanned
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan stitch: [$inst getName] is stitched already"
  }
  set falling [expr {($edge eq "L") != [lindex $source 1]}]
  set box [$inst getBBox]
  set name [$inst getName]
  dict set flops $name [list $inst [expr {$falling ? "clk fall" : "clk rise"}] \
    [expr {0.5 * ([$box xMin] + [$box xMax]) / $micron}] \
    [expr {0.5 * ([$box yMin] + [$box yMax]) / $micron}]]
}
if {$unscanned > 0} {
  puts "scan stitch: warning: $unscanned flip-flops on clk are not scan flops and stay out of the chains"
}

# A synchronizer's two stages travel as one element, first stage first, so
# the first stage feeds nothing but the second and never ends a chain.
set pattern_first {^(.*[./])stage1(\\?\[[0-9]+\\?\])?(.*)$}
set pattern_second {^(.*[./])q(\\?\[[0-9]+\\?\])?(.*)$}
set seconds {}
foreach name [dict keys $flops] {
  if {[regexp $pattern_second $name -> prefix index]} {
    dict set seconds "$prefix$index" $name
  }
}
set elements {}
set members {}
set paired {}
foreach name [dict keys $flops] {
  if {[regexp $pattern_first $name -> prefix index] && [dict exists $seconds "$prefix$index"]} {
    set second [dict get $seconds "$prefix$index"]
    dict set members $name [list $name $second]
    dict set paired $second 1
  }
}

# Flops that global placement left on a macro's keep-out are ordered where
# legal placement will put them, up to 10 um away.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / $micron - 1.0}] [expr {[$box yMin] / $micron - 1.0}] \
      [expr {[$box xMax] / $micron + 1.0}] [expr {[$box yMax] / $micron + 1.0}]]
  }
}
dict for {name flop} $flops {
  if {[dict exists $paired $name]} {
    continue
  }
  if {![dict exists $members $name]} {
    dict set members $name [list $name]
  }
  lappend elements [list $name {*}[scan_order_clear [lindex $flop 2] [lindex $flop 3] $macros]]
}

# strips
set blocks [scan_order_blocks [concat $macros [scan_order_holes $elements 5.0 10.0]] 5.0]
set band_height 10.0
set gap_width 3.0
set untangle 12.0
set longest 15.0
set strips [scan_order_chains $elements $blocks $chains $band_height $gap_width $untangle $longest]

# Even flop counts. A synchronizer travels as one element of two flops, so strips of even element
# counts can differ by more than one flop. A strip ends at the south edge beside the start of the
# next one, so elements move across that boundary until the running count meets the even share.
proc strip_flops {strip} {
  set count 0
  foreach element $strip {
    incr count [llength [dict get $::members $element]]
  }
  return $count
}
set total_flops 0
foreach strip $strips {
  incr total_flops [strip_flops $strip]
}
set running 0
for {set i 0} {$i < $chains - 1} {incr i} {
  set goal [expr {($i + 1) * $total_flops / $chains}]
  set current [lindex $strips $i]
  set next [lindex $strips [expr {$i + 1}]]
  set count [expr {$running + [strip_flops $current]}]
  while {$count > $goal} {
    set size [llength [dict get $members [lindex $current end]]]
    if {$count - $size < $goal - 1} break
    set next [linsert $next 0 [lindex $current end]]
    set current [lrange $current 0 end-1]
    incr count -$size
  }
  while {$count < $goal} {
    set size [llength [dict get $members [lindex $next 0]]]
    if {$count + $size > $goal + 1} break
    lappend current [lindex $next 0]
    set next [lrange $next 1 end]
    incr count $size
  }
  lset strips $i $current
  lset strips [expr {$i + 1}] $next
  set running $count
}

# Ends over longest, which the even counts can bring back, move to the neighbour once the counts are
# even, so two chains can differ by a few flops more
set places {}
foreach element $elements {
  dict set places [lindex $element 0] [lrange $element 1 2]
}
set strips [scan_order_ends $strips $places $longest]

# Strips are numbered west to east. Where the scan ports are placed already,
# chain i takes the strip whose place matches that of scan_in[i].
set ports {}
for {set i 0} {$i < $chains} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  set x $i
  if {[$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}} {
    set x [lindex [$bterm getFirstPinLocation] 1]
  }
  lappend ports [list $i $x]
}
set strip 0
foreach port [lsort -real -index 1 $ports] {
  set order($strip) [lindex $port 0]
  incr strip
}

# stitch
set db [ord::get_db]
set lockups 0
set report {}
set longest_overall 0.0
for {set strip 0} {$strip < $chains} {incr strip} {
  set chain $order($strip)
  set names {}
  foreach element [lindex $strips $strip] {
    lappend names {*}[dict get $members $element]
  }

  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  set previous ""
  set lines {}
  set chain_lockups 0
  set longest 0.0
  foreach name $names {
    lassign [dict get $flops $name] inst domain x y
    if {$previous ne ""} {
      lassign [dict get $flops $previous] previous_inst previous_domain previous_x previous_y
      set net [[$previous_inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[llength $lines]"]
        [$previous_inst findITerm QN] connect $net
      }
      set longest [expr {max($longest, abs($x - $previous_x) + abs($y - $previous_y))}]

      # A lockup latch holds the bit for half a cycle of the launching clock
      # where the chain changes clock on the same edge, or goes from a rising
      # to a falling edge. From a falling to a rising edge the path has half
      # a cycle already, and a latch there would add a bit to the chain.
      set latch_cell [scan_lockup_cell $previous_domain $domain]
      if {$latch_cell ne ""} {
        set flavor [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [[$previous_inst getMaster] getName]] 0]
        append latch_cell $flavor
        set latch [odb::dbInst_create $block [$db findMaster $latch_cell] "scan_lockup_${chain}_$chain_lockups"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
        [$latch findITerm Q] connect $net
        $latch setLocation [expr {round(0.5 * ($x + $previous_x) * $micron)}] [expr {round(0.5 * ($y + $previous_y) * $micron)}]
        $latch setPlacementStatus PLACED
        lappend lines "[$latch getName] $latch_cell"
        incr chain_lockups
      }
    }
    [$inst findITerm SI] connect $net
    lappend lines "[string map {\\ {}} $name] [[$inst getMaster] getName]"
    set previous $name
  }
  incr lockups $chain_lockups
  set longest_overall [expr {max($longest_overall, $longest)}]

  # The port's tie and buffers from synthesis give way to a buffer from the
  # last flop.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$bterm getNet]
  foreach pin [$out_net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      set dead [$pin getInst]
      $pin disconnect
      scan_remove_unloaded $dead
    }
  }
  lassign [dict get $flops $previous] last_inst last_domain last_x last_y
  set net [[$last_inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_last"]
    [$last_inst findITerm QN] connect $net
  }
  set flavor [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [[$last_inst getMaster] getName]] 0]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2$flavor] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [expr {round($last_x * $micron)}] [expr {round($last_y * $micron)}]
  $buffer setPlacementStatus PLACED

  set flop_count [expr {[llength $lines] - $chain_lockups}]
  set file [open [file join $chain_dir [format chain_%02d.txt $chain]] w]
  puts $file "# generated by flow/scan/stitch.tcl: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], $flop_count flip-flops, $chain_lockups lockup latches, scan_in first"
  puts $file [join $lines "\n"]
  close $file
  lassign [dict get $flops [lindex $names 0]] first_inst first_domain first_x first_y
  lappend report [list $chain $flop_count $longest $chain_lockups $first_x $first_y $last_x $last_y]
}

# chain report
set lengths [lmap entry $report {lindex $entry 1}]
set shortest [::tcl::mathfunc::min {*}$lengths]
set longest_chain [::tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest_chain - $shortest) / $shortest}]
set file [open [file join $chain_dir chains.rpt] w]
puts $file "# generated by flow/scan/stitch.tcl"
puts $file [format "%-6s %8s %12s %8s %18s %18s" chain flops stitch_um lockups start_um end_um]
foreach entry [lsort -integer -index 0 $report] {
  lassign $entry chain flop_count longest chain_lockups first_x first_y last_x last_y
  puts $file [format "%-6d %8d %12.1f %8d %18s %18s" $chain $flop_count $longest $chain_lockups \
    [format "%.1f,%.1f" $first_x $first_y] [format "%.1f,%.1f" $last_x $last_y]]
}
puts $file ""
puts $file "chains $chains"
puts $file "flops [tcl::mathop::+ {*}$lengths]"
puts $file "synchronizers [dict size $paired]"
puts $file "shortest $shortest"
puts $file "longest $longest_chain"
puts $file [format "spread_pct %.2f" $spread]
puts $file [format "longest_stitch_um %.1f" $longest_overall]
puts $file "lockups $lockups"
close $file
puts [format "scan stitch: %d chains of %d to %d flip-flops (%.2f%%), longest stitch %.1f um, %d lockup latches, %d synchronizers" \
  $chains $shortest $longest_chain $spread $longest_overall $lockups [dict size $paired]]
