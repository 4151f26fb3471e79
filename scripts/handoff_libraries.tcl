# Liberty of one corner for the hand-off sessions

# Read the kit's cells, the SRAM and, for the top, the tile's view
# Sign-off times the tile's clock gates with its own mended copies of the
# sequential libraries, in which the gate's falling arc has no condition, so a
# copy under mended_dir is read wherever one exists. Returns the number read.
proc read_handoff_libraries {process mended_dir extra} {
  suppress_msg 1212 1010
  set library_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    lappend libraries $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  lappend libraries $library_dir/fakeram7_256x256.lib {*}$extra
  set mended 0
  foreach library $libraries {
    if {$mended_dir ne "" && [file isfile $mended_dir[file normalize $library]]} {
      set library $mended_dir[file normalize $library]
      incr mended
    }
    if {![file isfile $library]} {
      error "missing $library"
    }
    read_liberty $library
  }
  return [list [llength $libraries] $mended]
}
