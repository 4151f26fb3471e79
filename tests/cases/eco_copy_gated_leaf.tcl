# ECO'd tile with its clear copies behind the level-2 gate

source flow/common/setup.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find the gated clock of a level-2 tap accumulator
set gated [$block findNet {word\[24\].u_accumulator.accumulator_clk}]
if {$gated eq "NULL"} {
  utl::error FLW 980 "case: no gated clock word\[24\].u_accumulator.accumulator_clk"
}

# Move every copy of product_clear onto it
set moved 0
foreach inst [$block getInsts] {
  if {[string match {product_clear_copy*} [$inst getName]]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $gated
    incr moved
  }
}
if {$moved == 0} {
  utl::error FLW 981 "case: no copy of product_clear in $::env(DATABASE)"
}
write_db $::env(BAD_DATABASE)
puts "case: $moved copies of product_clear clocked from [$gated getName] in $::env(BAD_DATABASE)"
