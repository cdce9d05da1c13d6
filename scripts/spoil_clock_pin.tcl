# Spoiled clock tree for the targets' own test
# Cuts the clock pin of one scan flop, which leaves its domain with a register that no clock reaches.
set source_db $::env(TARGETS_DB)
set spoiled_db $::env(SPOILED_DB)
read_db $source_db

set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    puts "Cut [$inst getName]/CLK from [[$clock getNet] getName]"
    $clock disconnect
    set cut $inst
    break
  }
}
if {$cut eq ""} {
  error "No scan flop in $source_db"
}

write_db $spoiled_db
