# Clock source of a register pin, shared by the swap and the stitch

# Walk back from a clock pin through buffers, inverters and clock gates to the
# input port. The result is {port inverted}, or an empty list where the walk
# meets any other driver. A gated branch keeps the port of its gate's clock,
# so registers behind different gates share one domain.
proc scan_clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        set driver $pin
        break
      }
    }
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

# Remove a buffer or tie cell that drives nothing any more, and then its own
# drivers in turn
proc scan_remove_unloaded {inst} {
  if {![regexp {^(BUF|HB|TIE)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin getIoType] eq "OUTPUT"} {
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin getIoType] eq "OUTPUT"} {
      $pin disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        scan_remove_unloaded [$pin getInst]
      }
    }
  }
}

# Lockup latch between two clock domains ({port edge}), or none
proc scan_lockup_cell {from to} {
  lassign $from from_port from_edge
  lassign $to to_port to_edge
  if {$from_edge eq "rise" && ($to_edge eq "fall" || $to_port ne $from_port)} {
    return DLLx1
  }
  if {$from_edge eq "fall" && $to_edge eq "fall" && $to_port ne $from_port} {
    return DHLx1
  }
  return ""
}
