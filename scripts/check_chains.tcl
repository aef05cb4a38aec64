# Scan chain targets, traced in the DEF that CHAINS_DEF names

set chain_count 16
set spread_limit_pct 1.0
set stitch_limit_um 30.0
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "check_chains: FAIL $message"
}

# CHAINS_LEF can name other LEF files than the kit's
if {[info exists ::env(CHAINS_LEF)]} {
  set lefs $::env(CHAINS_LEF)
} else {
  set kit $::env(FLOW_HOME)/platforms/asap7/lef
  set lefs [list $kit/asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    lappend lefs $kit/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  lappend lefs $kit/fakeregfile_64x64.lef $kit/fakeram_256x128.lef
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(CHAINS_DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Port and polarity at the root of a clock pin, through buffers, inverters
# and clock gates
proc clock_root {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(CK)?INV} $cell]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      return $pin
    }
  }
  return ""
}

proc center {inst} {
  global micron
  set box [$inst getBBox]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $micron}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $micron}]]
}

# Everything the scan path can reach from a net through buffers and
# inverters: scan inputs, lockup latch inputs and ports, with the number of
# inverters on the way
proc scan_loads {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    set inst [$pin getInst]
    set cell [[$inst getMaster] getName]
    set port [[$pin getMTerm] getName]
    if {[regexp {^SDF} $cell] && $port eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^D[LH]Lx} $cell] && $port eq "D"} {
      lappend found [list latch $inst $inverted]
    } elseif {[regexp {^(BUF|HB|(CK)?INV)} $cell]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_loads $out [expr {[regexp {INV} $cell] ? !$inverted : $inverted}]]
      }
    }
  }
  return $found
}

# clk flip-flops and synchronizer first stages
set clk_flops {}
set domains {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)[A-Z]*?([HL])(Q|x)} $cell -> kind edge]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set falling [expr {($edge eq "L") != ([lindex $root 1] eq "1")}]
  dict set domains [$inst getName] "[lindex $root 0] [expr {$falling ? "fall" : "rise"}]"
  if {[lindex $root 0] eq "clk"} {
    dict set clk_flops [$inst getName] $inst
  }
}
set first_stages {}
foreach name [dict keys $clk_flops] {
  set inst [dict get $clk_flops $name]
  if {[regexp {^(.*[./])stage1(\\?\[[0-9]+\\?\])?(.*)$} $name -> prefix index]} {
    dict set first_stages $name "named"
    continue
  }

  # A first stage is also any clk flop fed straight from another clock
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set cell [[$source getMaster] getName]
    if {[regexp {^(BUF|HB|(CK)?INV)} $cell]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[dict exists $domains [$source getName]] && [lindex [dict get $domains [$source getName]] 0] ne "clk"} {
      dict set first_stages $name "fed from [$source getName]"
    }
    break
  }
}

# trace each chain from its scan input
set scan_in_count 0
while {[$block findBTerm "scan_in\[$scan_in_count\]"] ne "NULL"} {
  incr scan_in_count
}
if {$scan_in_count != $chain_count} {
  fail "the design has $scan_in_count scan inputs, not $chain_count"
}
set seen {}
set lengths {}
set longest_stitch 0.0
set lockups 0
for {set chain 0} {$chain < $scan_in_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set inverted 0
  set previous ""
  set latched 0
  set chain_longest 0.0
  set end ""
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $chain breaks after [llength $order] flip-flops"
      break
    }
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      fail "chain $chain has [llength $loads] scan loads after [llength $order] flip-flops: [lmap load $loads {lrange $load 0 1}]"
      break
    }
    lassign [lindex $loads 0] kind target inverted
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {$kind eq "latch"} {
      incr lockups
      set latched 1
      set net [[$target findITerm Q] getNet]
      continue
    }
    set name [$target getName]
    if {[dict exists $seen $name]} {
      fail "$name is in chain [dict get $seen $name] and in chain $chain"
      break
    }
    dict set seen $name $chain
    if {$previous ne ""} {
      lassign [center [dict get $clk_flops $previous]] x0 y0
      lassign [center $target] x1 y1
      set stitch [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set chain_longest [expr {max($chain_longest, $stitch)}]
      if {$stitch > $stitch_limit_um} {
        fail [format "stitch of %.1f um from %s to %s in chain %d" $stitch $previous $name $chain]
      }
      lassign [dict get $domains $previous] from_port from_edge
      lassign [dict get $domains $name] to_port to_edge
      set needed [expr {($from_edge eq "rise" && ($to_edge eq "fall" || $to_port ne $from_port))
                        || ($from_edge eq "fall" && $to_edge eq "fall" && $to_port ne $from_port)}]
      if {$needed && !$latched} {
        fail "chain $chain changes clock from $previous to $name without a lockup latch"
      } elseif {$latched && !$needed} {
        fail "chain $chain has a lockup latch between $previous and $name, which share a clock"
      }
      if {[dict exists $first_stages $previous] && [regsub {stage1} $previous q] ne $name
          && [dict get $first_stages $previous] eq "named"} {
        fail "synchronizer stage $previous is followed by $name in chain $chain"
      }
    }
    if {![dict exists $clk_flops $name]} {
      fail "chain $chain holds $name, which is not on clk"
      dict set clk_flops $name $target
    }
    lappend order $name
    set previous $name
    set latched 0
    set net [[$target findITerm QN] getNet]
    set inverted [expr {!$inverted}]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends on $end"
  }
  if {[llength $order] > 0 && [dict exists $first_stages [lindex $order end]]} {
    fail "chain $chain ends on synchronizer first stage [lindex $order end]"
  }
  lappend lengths [llength $order]
  set longest_stitch [expr {max($longest_stitch, $chain_longest)}]
  puts [format "check_chains: chain %2d  %5d flip-flops  longest stitch %5.1f um  output %s" $chain [llength $order] $chain_longest [expr {$inverted ? "inverted" : "true"}]]

  # The chain order view in CHAINS_DIR, where given, must list the same order
  if {[info exists ::env(CHAINS_DIR)]} {
    set path [file join $::env(CHAINS_DIR) [format chain_%02d.txt $chain]]
    if {![file exists $path]} {
      fail "no chain order file $path"
    } else {
      set file [open $path]
      set listed {}
      foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#" || [regexp {^D[LH]Lx} [lindex $line 1]]} {
          continue
        }
        lappend listed [string map {\\ {}} [lindex $line 0]]
      }
      close $file
      if {$listed ne [string map {\\ {}} $order]} {
        fail "chain $chain differs from $path"
      }
    }
  }
}

# Spare flops are scan flops of the layout's spare clusters, which join no chain
set spare_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || ![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  incr spare_flops
  if {[dict exists $seen $name]} {
    fail "spare flop $name is in chain [dict get $seen $name]"
  }
}

# every clk flop in exactly one chain
set missing 0
foreach name [dict keys $clk_flops] {
  if {[string match spare_* $name]} {
    continue
  }
  if {![dict exists $seen $name]} {
    incr missing
    if {$missing <= 10} {
      fail "$name on clk is in no chain"
    }
  }
}
if {$missing > 10} {
  fail "[expr {$missing - 10}] more flip-flops on clk are in no chain"
}

# The scan enable reaches every scan flop and clock gate, so it needs a
# buffer tree; a port net that drives the flops directly has none.
set enable_sinks 0
set enable_buffers 0
set enable_fanout 0
set enable_nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $enable_nets] > 0} {
  lassign [lindex $enable_nets end] net inverted
  set enable_nets [lrange $enable_nets 0 end-1]
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    set inst [$pin getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|(CK)?INV)} $cell]} {
      incr enable_buffers
      lappend enable_nets [list [[$inst findITerm Y] getNet] [expr {[regexp {INV} $cell] ? !$inverted : $inverted}]]
    } else {
      incr enable_sinks
      if {$inverted} {
        fail "scan_en reaches [$inst getName] inverted"
      }
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
}
set enable_port_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_port_loads > 64} {
  fail "scan_en drives $enable_port_loads pins with no buffer tree"
}

# figures
if {[llength $lengths] > 0} {
  set shortest [::tcl::mathfunc::min {*}$lengths]
  set longest [::tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  if {$spread > $spread_limit_pct} {
    fail [format "chain lengths %d to %d differ by %.2f%%" $shortest $longest $spread]
  }
  puts [format "FIGURE scan_chains %d" [llength $lengths]]
  puts [format "FIGURE scan_flops %d" [tcl::mathop::+ {*}$lengths]]
  puts [format "FIGURE scan_chain_spread_pct %.2f" $spread]
  puts [format "FIGURE scan_longest_stitch_um %.1f" $longest_stitch]
  puts [format "FIGURE scan_lockups %d" $lockups]
  puts [format "FIGURE scan_spare_flops %d" $spare_flops]
  puts [format "FIGURE scan_synchronizers %d" [dict size $first_stages]]
  puts [format "FIGURE scan_enable_sinks %d" $enable_sinks]
  puts [format "FIGURE scan_enable_buffers %d" $enable_buffers]
  puts [format "FIGURE scan_enable_fanout %d" $enable_fanout]
}
if {[llength $failures] > 0} {
  puts "check_chains: FAIL ([llength $failures] faults)"
  exit 1
}
puts "check_chains: PASS"
exit 0
