source $::env(FLOW_SCRIPTS)/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The scan twin has more pins than the flop, so the master cannot be swapped in place. A new
# scan flop of the same drive and Vt takes over the name and the nets instead.
set swapped 0
foreach inst [$block getInsts] {
  set scan_name [scan_master_name [[$inst getMaster] getName]]
  if { $scan_name eq "" } {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDFL|DHL|DLL)} $master_name] } {
    lappend others "[$inst getName] ($master_name)"
  }
}
if { [llength $others] > 0 } {
  error "flops without a scan twin: [lrange $others 0 9]"
}
puts "Scan: $swapped flops swapped to scan flops, enable on scan_en"
