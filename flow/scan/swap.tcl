# Scan flop swap, after the floorplan
source [file join [file dirname [info script]] scan_clock.tcl]

set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}
set swapped 0
set other_clock 0
set asynchronous {}

foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFF(ASR)?([HL])Q(N?)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} $cell -> reset edge inverting drive flavor]} {
    continue
  }
  set source [scan_clock_source [$inst findITerm CLK]]
  if {[lindex $source 0] ne "clk"} {
    incr other_clock
    continue
  }

  # The kit has no scan flop with an asynchronous reset, so such a flop stays
  # as it is and outside the chains.
  if {$reset ne ""} {
    lappend asynchronous [$inst getName]
    continue
  }
  if {$inverting eq ""} {
    error "scan swap: [$inst getName] is a $cell, which has no scan twin; keep it out of synthesis"
  }

  set scan_cell SDF${edge}x${drive}${flavor}
  set master [[ord::get_db] findMaster $scan_cell]
  if {$master eq "NULL"} {
    error "scan swap: no cell $scan_cell for [$inst getName]"
  }

  # SDFH holds the complement of D on QN, as DFFHQN does, so the function is
  # unchanged while SE is low.
  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name 0 $module]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

puts "scan swap: $swapped flip-flops on clk swapped to scan flops, $other_clock on other clocks left alone"
foreach name $asynchronous {
  puts "scan swap: warning: $name on clk has an asynchronous reset and stays out of the chains"
}
