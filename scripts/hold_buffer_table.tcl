# Hold buffers of a top database by class

set odb_file $::env(TOP_ODB)
set ::build_dir $::env(OUT_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
if {![file exists $odb_file]} {
  puts "holds: FAIL, $odb_file is missing"
  exit 1
}
file mkdir $::build_dir/reports
read_db $odb_file
source flow/correlator/banks.tcl
source flow/correlator/path_classes.tcl
report_hold_buffers $stage
