read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

write_verilog $::env(CHECK_NETLIST)

proc is_relay { master } {
  return [regexp {^(BUF|INV|CKINV|HB)} $master]
}

proc is_inverter { master } {
  return [regexp {^(INV|CKINV)} $master]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan inputs and scan_out ports behind a net, each with the inversions on the way
proc chain_sinks { net } {
  set sinks {}
  set nets [list [list $net 0]]
  while { [llength $nets] > 0 } {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend sinks [list $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { ($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master]) } {
        lappend sinks [list $iterm $inversions]
      } elseif { [is_relay $master] && [output_net $inst] ne "NULL" } {
        lappend nets [list [output_net $inst] [expr { $inversions + [is_inverter $master] }]]
      }
    }
  }
  return $sinks
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}

# Follow each chain from its port, so that the simulation knows the length and inversion
# to expect at scan_out.
set failed 0
set expectations {}
set traced [dict create]
set on_chain [dict create]
for { set chain 0 } { $chain < $::env(CHECK_CHAINS) } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr { $port eq "NULL" ? "NULL" : [$port getNet] }]
  set flops 0
  set latches 0
  set inversions 0
  set end ""
  while { $net ne "NULL" && $flops <= $scan_flops } {
    set sinks [chain_sinks $net]
    if { [llength $sinks] != 1 } {
      break
    }
    lassign [lindex $sinks 0] sink on_net
    incr inversions $on_net
    if { [string match scan_out* [$sink getName]] } {
      set end [$sink getName]
      break
    }
    set inst [$sink getInst]
    if { [string match DLL* [[$inst getMaster] getName]] } {
      incr latches
    } else {
      incr flops
      incr inversions
      dict set on_chain [$inst getName] $chain
    }
    set net [output_net $inst]
  }
  if { $end ne "scan_out\[$chain\]" } {
    puts "chain $chain: breaks or forks after $flops flops"
    set failed 1
    continue
  }
  set parity [expr { $inversions % 2 }]
  set latch_note [expr { $latches > 0 ? " and $latches lockup latch" : "" }]
  puts "chain $chain: $flops flops$latch_note, [expr { $parity ? "inverting" : "non-inverting" }]"
  lappend expectations "+length$chain=$flops +invert$chain=$parity"
  dict set traced $chain [expr { $flops + $latches }]
}

# Every scan flop is on a chain but the spare flops, which stay outside until a change uses
# one.
set spares 0
set off_chain {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [dict exists $on_chain [$inst getName]] } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    incr spares
  } else {
    lappend off_chain [$inst getName]
  }
}
puts "chains: [dict size $on_chain] flops on the chains, $spares spare flops outside them"
if { [llength $off_chain] } {
  puts "chains: [llength $off_chain] scan flops on no chain, such as [lrange $off_chain 0 4]"
  set failed 1
}

# lengths against the stitch report
set stitched [dict create]
set report [open $::env(CHECK_STITCH_LOG)]
while { [gets $report line] >= 0 } {
  if { [regexp {^Scan chain ([0-9]+): ([0-9]+) cells} $line -> chain cells] } {
    dict set stitched $chain $cells
  }
}
close $report

# Flops that a metal change stitched in later lengthen their chains by one each.
set joined [dict create]
if { [info exists ::env(CHECK_JOINED)] } {
  foreach name $::env(CHECK_JOINED) {
    if { ![dict exists $on_chain $name] } {
      puts "chains: $name was to be joined to a chain but is on none"
      set failed 1
      continue
    }
    dict incr joined [dict get $on_chain $name]
    puts "chain [dict get $on_chain $name]: $name joined after stitching"
  }
}
dict for { chain cells } $traced {
  set expected [expr { [dict exists $stitched $chain] ? [dict get $stitched $chain] : 0 }]
  if { [dict exists $joined $chain] } {
    incr expected [dict get $joined $chain]
  }
  if { ![dict exists $stitched $chain] } {
    puts "chain $chain: not in the stitch report"
    set failed 1
  } elseif { $expected != $cells } {
    puts "chain $chain: $cells cells traced, $expected expected from the stitch report and the joined flops"
    set failed 1
  }
}

if { $failed } {
  exit 1
}
set file [open $::env(CHECK_EXPECTATIONS) w]
puts $file [join $expectations "\n"]
close $file
