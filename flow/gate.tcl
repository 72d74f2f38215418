# Stage gate

set stage $::env(GATE_STAGE)
set failures 0
proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "GATE FAIL: $message"
}
puts "gate: $stage on $::env(GATE_ODB)"

# Load both corners and the design
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(GATE_ODB)
set block [ord::get_db_block]

# Read the constraints and keep every warning
set capture $::env(GATE_LOG).sdc
sta::redirect_file_begin $capture
set status [catch {read_sdc $::env(DRW_SDC)} message]
sta::redirect_file_end
set handle [open $capture]
set warnings [lsearch -all -inline [split [read $handle] \n] {*WARNING*}]
close $handle
if {$status} { fail "read_sdc stopped: $message" }
foreach line $warnings { fail "constraint: $line" }
puts "gate: constraints read, [llength $warnings] warnings"

# Tell whether a pin of a spare cell is on a net that only a spare tie-low cell drives
proc spare_tied_low {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} { return 0 }
  set drivers [lmap term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    list [[$term getInst] getName] [[[$term getInst] getMaster] getName]
  }]
  return [expr {[llength $drivers] == 1 && [string match spare_* [lindex $drivers 0 0]]
    && [lindex $drivers 0 1] eq "sg13g2_tielo" && [llength [$net getBTerms]] == 0}]
}

# Look for unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [sta::redirect_string_end]
# A spare flop's clock pin is tied low until a metal change connects it, so it alone may go unclocked
set spare_clocks 0
set unclocked -1
foreach line [split $report \n] {
  if {[regexp {^\s+(spare_\S+)/CLK$} $line -> name] && [spare_tied_low $name CLK]} {
    incr spare_clocks
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set unclocked $count
  } elseif {[string trim $line] ne ""} {
    fail "timing setup: $line"
  }
}
if {$unclocked >= 0 && $unclocked != $spare_clocks} {
  fail "timing setup: $unclocked unclocked register pins, of which $spare_clocks are tied spare clock pins"
}
puts "gate: timing setup checked, $spare_clocks spare clock pins tied low"

# Check the macros
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {$stage ne "synth"} {
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { fail "macro $name is not placed"; continue }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    foreach other $macros {
      if {[$other getId] <= [$inst getId]} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "gate: [llength $macros] macros checked"
}

# Check that every supply pin is connected
if {$stage ne "synth"} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      }
    }
  }
  if {$open > 20} { fail "[expr {$open - 20}] more supply pins unconnected" }
  # Trace the grid only where the cells sit on their rows
  if {$stage ne "gplace"} {
    foreach net {VDD VSS} {
      if {[catch {check_power_grid -net $net} message]} { fail "grid $net: $message" }
    }
  }
  puts "gate: supply pins checked"
}

# Check the placement of standard cells
if {$stage in {place cts}} {
  if {[catch {check_placement -verbose} message]} { fail "placement: $message" }
}

if {$failures} {
  puts "gate: $stage FAILED with $failures findings"
  exit 1
}
puts "gate: $stage passed"
