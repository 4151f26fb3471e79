# History banks and their registers

# Find the SRAM of each bank
# Returns a dict from u_bank_<side>_<column> to the SRAM instance, found by
# master and named by the bank instance that holds it.
proc find_banks {block} {
  set banks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "correlator_tile" &&
        [regexp {(^|[./])(u_bank_(even|odd)_[0-9]+)[./]} [$inst getName] -> separator bank]} {
      dict set banks $bank $inst
    }
  }
  return $banks
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
}

# Find the registers wired to an SRAM
# Synthesis names the read-data registers after the top-level bus to the
# tile, not after the bank, so the registers are found by connectivity: the
# drivers of the SRAM's inputs and the loads of its outputs, looking through
# one inverter or buffer. The clock and other wide nets are skipped.
proc bank_registers {sram} {
  set registers [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
      continue
    }
    set frontier [list $net]
    for {set depth 0} {$depth < 2 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach hop_net $frontier {
        foreach other [$hop_net getITerms] {
          set inst [$other getInst]
          if {$inst eq $sram} {
            continue
          }
          set driving [expr {[$other getIoType] eq "OUTPUT"}]
          if {[$iterm getIoType] eq "INPUT" && !$driving} {
            continue
          }
          if {[$iterm getIoType] eq "OUTPUT" && $driving} {
            continue
          }
          if {[is_register $inst]} {
            dict set registers [$inst getName] $inst
          } elseif {[is_repeater $inst]} {
            foreach pin [$inst getITerms] {
              set pin_net [$pin getNet]
              if {$pin_net ne "NULL" && $pin_net ne $hop_net && [$pin_net getSigType] eq "SIGNAL"} {
                lappend next $pin_net
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $registers]
}
