# Broadcast register trees, clock leaves and scan chains

# Registers that the RTL broadcasts to the multipliers and accumulators
# The tap masks of the RTL's row_mask keep the name of the product input
# that each one feeds.
set broadcast_patterns {
  current0_* current1_* current2_* row_level1* row_level2* tap*.u_product.mask*
  row_restart* row_copy* product_clear* product_copy* level1_open* level2_open*
}

# Loads of more than this count or spread make any other register a broadcast one
set broadcast_min_sinks 32
set broadcast_min_spread_um 24.0

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

proc is_flop {master_name} {
  return [string match SDFH* $master_name]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_loads {net} {
  set loads [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace every scan link back from its SI pin
# A link runs from the previous flop's QN, or from a scan_in port, through
# buffers that drive nothing else (hold buffers). Its head is the first pin
# of the link on a net that also carries other loads or is the source net.
# Fills ::scan_previous, ::scan_head and ::scan_link_buffers, keyed by flop name.
proc trace_scan_links {block} {
  set ::scan_previous [dict create]
  set ::scan_head [dict create]
  set ::scan_link_buffers [dict create]
  foreach inst [$block getInsts] {
    if {![is_flop [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SI]
    set net [$pin getNet]
    set buffers [list]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [net_loads $net]] != 1} {
        break
      }
      set driver_inst [$driver getInst]
      if {![is_buffer [[$driver_inst getMaster] getName]]} {
        break
      }
      lappend buffers [$driver_inst getName]
      set pin [buffer_input $driver_inst]
      set net [$pin getNet]
    }
    dict set ::scan_head [$inst getName] $pin
    dict set ::scan_link_buffers [$inst getName] $buffers

    # Find the source flop through the shared buffers above the head
    set source port
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      if {[is_flop $master]} {
        set source [$driver_inst getName]
        break
      }
      if {![is_buffer $master]} {
        set source other
        break
      }
      set net [[buffer_input $driver_inst] getNet]
    }
    dict set ::scan_previous [$inst getName] $source
  }

  # Order the chains from their first flops
  set next [dict create]
  dict for {flop previous} $::scan_previous {
    dict set next $previous $flop
  }
  set ::scan_chains [list]
  set ::scan_chain_of [dict create]
  dict for {flop previous} $::scan_previous {
    if {$previous ne "port"} {
      continue
    }
    set chain [list]
    set current $flop
    while {$current ne "" && [llength $chain] <= [dict size $::scan_previous]} {
      lappend chain $current
      dict set ::scan_chain_of $current [llength $::scan_chains]
      set current [expr {[dict exists $next $current] ? [dict get $next $current] : ""}]
    }
    lappend ::scan_chains $chain
  }
  set ::scan_next $next
}

proc chain_lengths {} {
  set lengths [list]
  foreach chain $::scan_chains {
    lappend lengths [llength $chain]
  }
  return $lengths
}

# Walk a register's output tree through buffers
# The scan link to the next flop is left out: its head pin and its hold
# buffers belong to the chain, and so are port buffers. Returns a dict with
# sinks (load iterms), buffers (instances), the scan head pin and the port
# buffers' inputs.
proc register_tree {inst} {
  set heads [dict create]
  set next_flop [expr {[dict exists $::scan_next [$inst getName]] ? [dict get $::scan_next [$inst getName]] : ""}]
  set scan_pin NULL
  if {$next_flop ne ""} {
    set scan_pin [dict get $::scan_head $next_flop]
  }
  set sinks [list]
  set buffers [list]
  set ports [list]
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [net_loads $net] {
      if {$scan_pin ne "NULL" && $iterm eq $scan_pin} {
        continue
      }
      set load_inst [$iterm getInst]
      if {[is_buffer [[$load_inst getMaster] getName]]} {
        set buffer_net [[buffer_output $load_inst] getNet]
        if {$buffer_net ne "NULL" && [llength [$buffer_net getBTerms]] > 0} {
          lappend ports $iterm
          continue
        }
        lappend buffers $load_inst
        lappend nets $buffer_net
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [dict create sinks $sinks buffers $buffers scan_pin $scan_pin ports $ports]
}

# Bounding box of a list of iterms, in um
proc sink_box {sinks dbu} {
  set xs [list]
  set ys [list]
  foreach iterm $sinks {
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return {0 0 0 0}
  }
  return [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
}

# Name of a copy: the register's name with a suffix, ahead of any bit index
# The database keeps a bit index escaped, as \[0\].
proc copy_name {name index} {
  if {[regexp {^(.*?)((\\?\[[0-9]+\\?\])?\$_.*)$} $name -> base tail]} {
    return "${base}_copy${index}${tail}"
  }
  return "${name}_copy${index}"
}

# Find the broadcast registers: named ones, then any other with wide loads
# Copies already made are folded into their original.
proc find_broadcast_registers {block dbu} {
  set registers [list]
  foreach inst [$block getInsts] {
    if {![is_flop [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {_copy[0-9]+(\\?\[[0-9]+\\?\])?\$_} $name]} {
      continue
    }
    set named 0
    foreach pattern $::broadcast_patterns {
      if {[string match $pattern $name]} {
        set named 1
        break
      }
    }
    if {!$named} {
      set sinks [register_tree $inst]
      set count [llength [dict get $sinks sinks]]
      lassign [sink_box [dict get $sinks sinks] $dbu] x0 y0 x1 y1
      if {$count < $::broadcast_min_sinks || ($x1 - $x0) + ($y1 - $y0) < $::broadcast_min_spread_um} {
        continue
      }
    }
    lappend registers $name
  }
  return [lsort -dictionary $registers]
}

# Copies of a register, by the naming rule of copy_name
proc register_copies {block name} {
  set copies [list]
  for {set index 1} {1} {incr index} {
    set copy [$block findInst [copy_name $name $index]]
    if {$copy eq "NULL"} {
      break
    }
    lappend copies $copy
  }
  return $copies
}

# Free leaves of the clock tree
# A leaf is a net of the clk tree that drives register clock pins and lies
# above no clock gate. Returns a list of {net x y} with the sinks' centre.
proc free_clock_leaves {block} {
  set leaves [list]
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set xs [list]
    set ys [list]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [buffer_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[is_flop $master]} {
        lassign [inst_center $inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      lappend leaves [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  return $leaves
}
