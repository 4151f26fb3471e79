# Tile database with every cell on SLVT

read_db $::env(DATABASE)
set top [ord::get_db_block]

# Swap each standard cell that has an SLVT twin
set swapped 0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![regsub {_(R|L)$} [$master getName] {_SL} twin_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "test: swapped $swapped cells to SLVT"

write_db $::env(BAD_DATABASE)
puts "test: wrote $::env(BAD_DATABASE)"
