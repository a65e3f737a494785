read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

proc scan_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc chain_driver { inst } {
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [scan_flop [$iterm getInst]] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The first flop whose chain input comes straight from a flop that is fed the same way takes
# its input from two flops up instead, so that its chain is one flop shorter.
foreach inst [$block getInsts] {
  if { ![scan_flop $inst] } {
    continue
  }
  set previous [chain_driver $inst]
  if { $previous eq "NULL" } {
    continue
  }
  set before [chain_driver $previous]
  if { $before eq "NULL" } {
    continue
  }
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$before findITerm QN] getNet]
  puts "SI of [$inst getName] moved from [$previous getName] to [$before getName]"
  break
}

write_verilog $::env(CHECK_NETLIST)
