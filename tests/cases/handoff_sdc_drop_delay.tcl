# Hand-off SDC with one input delay removed

lassign $argv source_file bad_file port
set channel [open $source_file]
set lines [split [read $channel] \n]
close $channel

# Drop the port from the setup budget of its inputs
set dropped 0
set out {}
foreach line $lines {
  if {[regexp {^(set_input_delay .* -max .*\[get_ports \{)(.*)(\}\])$} $line -> head ports tail]} {
    set kept [lsearch -all -inline -not -exact $ports $port]
    if {[llength $kept] != [llength $ports]} {
      incr dropped
      set line $head$kept$tail
      if {![llength $kept]} {
        continue
      }
    }
  }
  lappend out $line
}
if {$dropped != 1} {
  puts "handoff-sdc-negative: $port is in $dropped setup budgets of $source_file, not one"
  exit 1
}
set channel [open $bad_file w]
puts -nonewline $channel [join $out \n]
close $channel
puts "handoff-sdc-negative: wrote $bad_file without the setup budget of $port"
