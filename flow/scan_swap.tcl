# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN for the SDFH of the same drive, except in the reset synchronizers.
# The instance is made anew under its own name, because the scan master has two more pins than the plain one.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  if {[string match *u_reset_sync_* $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for $name" }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"

# report what stays plain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "scan swap: plain [$master getName] [$inst getName]"
  }
}
