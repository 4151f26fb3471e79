# Scan flop swap

# OpenROAD's scan_replace fails on ASAP7, so every DFFHQNx<n> is replaced here
# by SDFHx<n> of the same drive and threshold voltage. SE goes to the scan_en
# net and SI to a tie-low cell until the chains are stitched by location
# after placement. Flops share a tie in groups of eight in name order, so that
# a group mostly holds bits of one register and the ties add little area.
# Clock gates and other cells are left alone.

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Count flops by master
proc count_flops {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG)} $master]} {
      dict incr counts $master
    }
  }
  return $counts
}

proc print_flop_counts {label counts} {
  set total 0
  foreach master [lsort [dict keys $counts]] {
    puts [format "scan: %-8s %-26s %6d" $label $master [dict get $counts $master]]
    if {[regexp {^(DFF|SDF)} $master]} {
      incr total [dict get $counts $master]
    }
  }
  puts [format "scan: %-8s %-26s %6d" $label "flops" $total]
}

set counts_before [count_flops $scan_block]
print_flop_counts before $counts_before

# Find the scan enable and the tie cell
set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 901 "scan: the block has no scan_en port net"
}
set scan_enable_net [$scan_enable_port getNet]

set tie_master ""
foreach lib [$scan_db getLibs] {
  set master [$lib findMaster TIELOx1_ASAP7_75t_R]
  if {$master ne "NULL"} {
    set tie_master $master
    break
  }
}
if {$tie_master eq ""} {
  utl::error FLW 902 "scan: TIELOx1_ASAP7_75t_R not found"
}

# Swap each flop and keep its name, placement and nets
set swapped 0
set ties 0
set tie_group 8
set flops [list]
foreach inst [$scan_block getInsts] {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list [$inst getName] $drive $vt]
  }
}
set flops [lsort -dictionary -index 0 $flops]

foreach flop $flops {
  lassign $flop name drive vt
  set inst [$scan_block findInst $name]
  set scan_name SDFHx${drive}_ASAP7_75t_$vt
  set scan_master [$scan_db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "scan: no $scan_name for [$inst getName]"
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  if {$module ne "NULL" && $module ne [$scan_block getTopModule]} {
    $module addInst $scan_inst
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status

  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net

  if {$swapped % $tie_group == 0} {
    set tie_inst [odb::dbInst_create $scan_block $tie_master scan_tie_$ties]
    set tie_net [odb::dbNet_create $scan_block scan_tie_net_$ties]
    [$tie_inst findITerm L] connect $tie_net
    incr ties
  }
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

set counts_after [count_flops $scan_block]
print_flop_counts after $counts_after
puts "scan: swapped $swapped flops, $ties SI tie cells"

# Fail on any flop left without scan
set plain 0
dict for {master count} $counts_after {
  if {[regexp {^DFF} $master]} {
    incr plain $count
  }
}
if {$plain > 0} {
  utl::error FLW 904 "scan: $plain flops have no scan twin"
}
