source flow/lib/common.tcl

read_db $out/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source flow/$level/power.tcl
pdngen

check_supply_pins
# The top has no supply pins; it is fed at bump sites on its M9 straps.
foreach net {VDD VSS} {
  set terminal_args {}
  if {[llength [[[block] findNet $net] getBTerms]] == 0} {
    set terminal_args -dont_require_terminals
  }
  utl::teeStringBegin
  check_power_grid -net $net {*}$terminal_args
  set text [utl::teeStringEnd]
  if {[regexp -line {^\[(WARNING|ERROR) PSM-.*$} $text line]} {
    fail "power grid of $net: $line"
  }
}
save_stage power
