# scan flop swap after the floorplan: DFFHQN becomes LVT SDFH of the same size, with SE on scan_en;
# SI stays open until the chains are stitched after global placement. scan_replace is not used,
# since it stops on this kit, and no scan flop has an asynchronous reset, so DFFASRHQN flops stay

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set scan_enable [scan_port_net $block scan_en]

# a new instance of the scan master under the old name and on the old nets; swapMaster refuses
# masters with more pins
proc scan_replace {block inst master} {
  set name [$inst getName]
  set connections {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
      lappend connections [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  set twin [odb::dbInst_create $block $master "${name}.scan_twin"]
  odb::dbInst_destroy $inst
  $twin rename $name
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

# flops
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_} $name -> size]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_L]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$inst getName] ($name)"
  }
  set twin [scan_replace $block $inst $scan_master]
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates pass the clock while shifting
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $scan_enable
  incr gates
}

# tie cells left with nothing to drive
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr ties
  }
}

puts "scan swap: $swapped flops to SDFH, $gates clock gates on scan_en, $ties tie cells removed."
