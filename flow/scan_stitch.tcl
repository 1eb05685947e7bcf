# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 1000
set band_height 5.4

# Follow a clock net back through clock gates and buffers to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} { error "scan stitch: no clock port found for [$inst getName]" }
  dict lappend domains $port $inst
}
dict for {port flops} $domains {
  puts "scan stitch: [llength $flops] scan flops on $port"
}

# chains for each domain
# The fabric domain takes the first chains, and the core domain shares the rest evenly.
set ports [llength [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set fabric_count [expr {[dict exists $domains clk_fabric] ? [llength [dict get $domains clk_fabric]] : 0}]
set fabric_chains [expr {($fabric_count + $chain_limit - 1) / $chain_limit}]
set core_chains [expr {$ports - $fabric_chains}]
set chain_plan [list clk_fabric $fabric_chains clk_core $core_chains]
foreach port [dict keys $domains] {
  if {$port ni {clk_core clk_fabric}} { error "scan stitch: flops on unexpected clock $port" }
}

# Order flops in horizontal bands, alternating direction, so neighbours in a chain are neighbours on the die.
proc band_order {flops band_height} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Make a net under a name that is not yet taken.
proc new_net {name} {
  set block [ord::get_db_block]
  set candidate $name
  set suffix 0
  while {[$block findNet $candidate] ne "NULL"} {
    set candidate "${name}_[incr suffix]"
  }
  return [odb::dbNet_create $block $candidate]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

# Free the scan outputs from the tie cells that hold them low in the netlist.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  $bterm disconnect
  if {[llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
  }
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

set test_mode [[$block findBTerm test_mode] getNet]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set chain_index 0
set report {}
foreach {port chains} $chain_plan {
  if {$chains == 0} continue
  set ordered [band_order [dict get $domains $port] $band_height]
  set total [llength $ordered]
  set per_chain [expr {($total + $chains - 1) / $chains}]
  if {$per_chain > $chain_limit} {
    error "scan stitch: $total flops on $port need more than $chains chains of $chain_limit"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {![llength $members]} continue

    # Move a synchronizer first stage away from the tail, where shift would capture a metastable value.
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match *first_stage* [[lindex $members $index] getName]]} break
    }
    if {$index < 0} { error "scan stitch: chain $chain_index holds only synchronizer first stages" }
    if {$index != $last} {
      set tail [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $tail
    }

    # scan input to the head
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [new_net "scan_in\[$chain_index\]"]
      $scan_in connect $in_net
    }
    [[lindex $members 0] findITerm SI] connect $in_net

    # flop to flop
    for {set index 1} {$index < [llength $members]} {incr index} {
      set previous [lindex $members [expr {$index - 1}]]
      set net [net_of [$previous findITerm QN] "[$previous getName]_scan"]
      [[lindex $members $index] findITerm SI] connect $net
    }

    # Drive the scan output from the tail through an AND with test_mode, so it is low outside test mode.
    set tail [lindex $members end]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set out_net [new_net "scan_out\[$chain_index\]"]
    $scan_out connect $out_net
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain_index"]
    [$gate findITerm A] connect [net_of [$tail findITerm QN] "[$tail getName]_scan"]
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
    lassign [$tail getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    lappend report [format "%3d %-10s %5d %s %s" $chain_index $port [llength $members] [[lindex $members 0] getName] [$tail getName]]
    incr chain_index
  }
}

# Connect the supply pins of the new output gates
global_connect

# chain table
set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $channel "# chain clock flops head tail"
puts $channel [join $report \n]
close $channel
puts "scan stitch: $chain_index chains of at most $chain_limit flops, listed in $::env(REPORTS_DIR)/scan_chains.txt"
if {$chain_index != $ports} { error "scan stitch: $chain_index chains for $ports scan ports" }
