# any finding ends the session with an error, so that the make target fails

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)

set findings {}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# constraints: inputs without a delay, but for the asynchronous ones that set_max_delay bounds,
# then every other gap
set setup_report $::env(REPORT_OUT).setup
check_setup -verbose -no_input_delay > $setup_report
set channel [open $setup_report]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $::env(ASYNC_INPUTS)} {
    lappend findings "constraints: $port has no input delay"
  }
}
close $channel
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
  -clock_gating > $setup_report
set channel [open $setup_report]
foreach line [split [read $channel] \n] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend findings "constraints: [string trim $line]"
  }
}
close $channel

# macros: placed and fixed, inside the core, on the grid, N or FN, apart
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend findings "macro $name: placement status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro $name: outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend findings "macro $name: off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend findings "macro $name: orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend findings "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend findings "macros: none found"
}

# supplies: each supply pin on a net of its kind, and each grid joined up
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set kind [$pin getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend findings "supply: [$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORT_OUT).$net} message]} {
    lappend findings "supply: $net grid: $message"
  }
}

set channel [open $::env(REPORT_OUT) w]
puts $channel "[llength $findings] findings on $::env(REPORT_DB) under [file tail $::env(REPORT_SDC)]"
foreach finding $findings {
  puts $channel $finding
}
close $channel
if {[llength $findings]} {
  puts "checks: [llength $findings] findings, see $::env(REPORT_OUT)"
  exit 1
}
