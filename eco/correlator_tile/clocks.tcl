# Clock and scan link of every register copy

source flow/common/setup.tcl
source eco/correlator_tile/broadcast.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Walk a clock pin up to its root through buffers and inverters
# The root is a port, or the first other cell (a clock gate) with its master.
proc clock_root {iterm} {
  set cells [list]
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port:[[lindex [$net getBTerms] 0] getName] [llength $cells] $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list undriven [llength $cells] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list "cell:[$inst getName] $master" [llength $cells] $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    lappend cells [$inst getName]
    set net [[buffer_input $inst] getNet]
  }
  return [list unconnected [llength $cells] $inversions]
}

proc leaf_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# Compare each copy with its original, and with the flop before it in its chain
# A copy linked after a flop of its own leaf leaves the chain's leaf order as
# it was, because the link out of the copy then has the clocks of the link
# that it replaced.
trace_scan_links $block
set out [open $::env(OUT) w]
puts $out "# Written by eco/correlator_tile/clocks.tcl from $::env(DATABASE)"
puts $out "copy\toriginal\tcopy_leaf\tcopy_root\tcopy_depth\toriginal_leaf\toriginal_root\toriginal_depth\tchain\tprevious\tprevious_leaf\tverdict"
set copies 0
set failures 0
set leaves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {_copy[0-9]+} $name]} {
    continue
  }
  incr copies
  if {![is_flop [[$inst getMaster] getName]]} {
    puts "clocks: FAIL $name is a [[$inst getMaster] getName], not a scan flop"
    incr failures
    continue
  }
  regsub {_copy[0-9]+} $name "" original_name
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    puts "clocks: FAIL $name has no original $original_name"
    incr failures
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] root depth inversions
  lassign [clock_root [$original findITerm CLK]] original_root original_depth original_inversions
  set verdict pass
  if {![string match port:* $root]} {
    set verdict "behind $root"
  } elseif {$root ne $original_root || $inversions != $original_inversions} {
    set verdict "root differs from the original's $original_root"
  }
  set leaf [leaf_name [$inst findITerm CLK]]
  set previous [dict get $::scan_previous $name]
  set chain [expr {[dict exists $::scan_chain_of $name] ? [dict get $::scan_chain_of $name] : "none"}]
  set previous_leaf none
  if {[set previous_inst [$block findInst $previous]] ne "NULL"} {
    set previous_leaf [leaf_name [$previous_inst findITerm CLK]]
  }
  if {$verdict eq "pass" && ($chain eq "none" || $previous_leaf ne $leaf)} {
    set verdict "linked after $previous on $previous_leaf, chain $chain"
  }
  if {$verdict ne "pass"} {
    puts "clocks: FAIL $name: $verdict"
    incr failures
  }
  dict set leaves $leaf 1
  puts $out [join [list $name $original_name $leaf $root $depth [leaf_name [$original findITerm CLK]] \
    $original_root $original_depth $chain $previous $previous_leaf $verdict] \t]
}
close $out

# Judge
if {$copies == 0} {
  puts "clocks: FAIL no register copy in $::env(DATABASE)"
  exit 1
}
if {$failures > 0} {
  puts "clocks: FAIL $failures of $copies copies, list in $::env(OUT)"
  exit 1
}
puts "clocks: PASS $copies copies on [dict size $leaves] leaves, each from its original's root with no clock gate between"
puts "clocks: PASS every copy is a scan flop linked after a flop of its own leaf, chains [chain_lengths]"
