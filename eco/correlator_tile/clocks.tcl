# Clock of every register copy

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

# Compare each copy with its original
set out [open $::env(OUT) w]
puts $out "# Written by eco/correlator_tile/clocks.tcl from $::env(DATABASE)"
puts $out "copy\toriginal\tcopy_leaf\tcopy_root\tcopy_depth\toriginal_leaf\toriginal_root\toriginal_depth\tverdict"
set copies 0
set failures 0
set leaves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_flop [[$inst getMaster] getName]] || ![regexp {_copy[0-9]+} $name]} {
    continue
  }
  incr copies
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
  if {$verdict ne "pass"} {
    puts "clocks: FAIL $name: $verdict"
    incr failures
  }
  dict set leaves [leaf_name [$inst findITerm CLK]] 1
  puts $out [join [list $name $original_name [leaf_name [$inst findITerm CLK]] $root $depth \
    [leaf_name [$original findITerm CLK]] $original_root $original_depth $verdict] \t]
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
