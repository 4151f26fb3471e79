# Pin order file

# Read a block's pin order file
# Each line gives edge, group, port and layer, in order along the edge. The
# result holds the ports of each edge (edges), of each edge/group (groups) and
# the edge, group and layer of each port (ports). A bad file raises an error.
proc read_pin_file {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set plan [dict create edges {} groups {} ports {}]
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[catch {llength $line} count] || $count != 4} {
      close $channel
      error "line $number of $path is not edge, group, port and layer"
    }
    lassign $line edge group name layer
    if {$edge ni {north south west east} || ![regexp {^M[0-9]+$} $layer]} {
      close $channel
      error "line $number of $path has edge $edge and layer $layer"
    }
    if {[dict exists $plan ports $name]} {
      close $channel
      error "$name is on line $number of $path and on an earlier line"
    }
    dict set plan ports $name [list $edge $group $layer]
    dict with plan {
      dict lappend edges $edge $name
      dict lappend groups $edge/$group $name
    }
  }
  close $channel
  if {[dict size [dict get $plan ports]] == 0} {
    error "$path holds no ports"
  }
  return $plan
}
