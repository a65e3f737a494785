read_db $::env(FAULT_DESIGN)
set block [ord::get_db_block]
set flop [$block findInst $::env(FAULT_FLOP)]
if { $flop eq "NULL" } {
  error "no flop $::env(FAULT_FLOP)"
}

# the chain goes around the flop: its successor's scan input takes the flop's own scan input
set scan_in [$flop findITerm SI]
set upstream [$scan_in getNet]
set successor {}
foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
  if { [$iterm getInst] ne $flop && [[$iterm getMTerm] getName] eq "SI" } {
    lappend successor $iterm
  }
}
if { $upstream eq "NULL" || [llength $successor] != 1 } {
  error "[$flop getName] has no single successor on its chain"
}
set successor [lindex $successor 0]
$successor disconnect
$successor connect $upstream
$scan_in disconnect
[$flop findITerm SI] connect [[$flop findITerm QN] getNet]
puts "SI of [[$successor getInst] getName] now on [$upstream getName], [$flop getName] off its chain"
write_db $::env(FAULT_DESIGN)
