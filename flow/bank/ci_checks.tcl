# l15_bank checks on the global placement for CI: constraints, macros and supplies, in the mode BANK_MODE

source flow/bank/settings.tcl
source flow/bank/libs.tcl
read_db $build/global_place.odb
source $platform/setRC.tcl
set mode [expr {[info exists ::env(BANK_MODE)] ? $::env(BANK_MODE) : "func"}]
set failures {}

# Constraints, read strictly
# A name that matches nothing is only a warning in OpenSTA, so every warning of the SDC counts as a failure here.
utl::teeStringBegin
read_sdc constraints/l15_bank_$mode.sdc
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-} $line]} { lappend failures "sdc: $line" }
}

# Ports without delays, unconstrained endpoints, unclocked registers, loops
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [string trim [utl::teeStringEnd]]
if {$log ne ""} { lappend failures "check_setup: [lindex [split $log "\n"] 0]" }
utl::teeStringBegin
report_checks -unconstrained -path_delay max -format end -group_path_count 5
set log [utl::teeStringEnd]
if {[regexp {unconstrained} $log]} { lappend failures "unconstrained paths reported" }

# Macros
# Legal on their own and with the cells legalized around them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} { lappend failures "macro [$inst getName] is not placed" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} continue
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
if {[catch {detailed_placement} message]} { lappend failures "detailed_placement: $message" }
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# Supplies
# Every supply pin is on its net, and each net is one connected piece from the M6 pins down to every cell and SRAM.
foreach inst [$block getInsts] {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { lappend failures "supply pin [$inst getName]/$pin is unconnected" }
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net} message]
  set log [utl::teeStringEnd]
  if {$status || [regexp {\[(WARNING|ERROR) PSM-} $log]} { lappend failures "power grid $net: $message" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  error "bank CI checks failed in mode $mode: [llength $failures]"
}
puts "bank CI checks passed in mode $mode"
