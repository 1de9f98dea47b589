# HOLD MARGIN
# The flow's own extraction and sign-off's differ by a few ps at the fast
# corner, and flat timing reads hold inside a slice a few ps worse again.
set eco_hold_margin_ps 12

# LEVEL EDITS
# The scan-in port buffers stand next to the chain heads, up to 158 um from
# their pins on the south edge, and the routed wire from scan_in[3] to its
# buffer read 386 ps of slew at SS against 320 ps (r10). Each signal input
# whose nearest load lies more than 60 um from the pin gets a buffer at the pin.
set far_load_um 60.0
set pin_buffer BUFx4_ASAP7_75t_L

proc far_input_ports {} {
  set ports {}
  foreach port [[block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [[lindex [$port getBPins] 0] getBBox]
    set nearest 1e12
    foreach load [[$port getNet] getITerms] {
      set box [[$load getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
      set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > [dbu $::far_load_um]} {
      lappend ports $port
    }
  }
  return $ports
}

# Setup is repaired on the extracted wires where it misses. The reduced slice
# read -15.6 ps there, on the phase generator's frequency sums, where its global
# route had read +0.5 ps (r17); the base slice read +12.0 ps and is untouched.
# The repair aims 5 ps above zero, since sign-off's extraction differs from the
# flow's by a few ps.
source flow/lib/eco_setup.tcl
set setup_margin_ps 5

proc eco_has_edits {} {
  set ports [far_input_ports]
  puts "eco: [llength $ports] input ports with every load over $::far_load_um um from the pin"
  return [expr {[llength $ports] + [functional_setup_misses] > 0}]
}

proc eco_edits {} {
  set core [[block] getCoreArea]
  foreach port [far_input_ports] {
    set net [$port getNet]
    set name [$port getName]
    regsub -all {[][]} $name _ stem
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::pin_buffer] ${stem}pin_buffer]
    set buffered [odb::dbNet_create [block] ${stem}pin_net]
    foreach load [$net getITerms] {
      $load disconnect
      $load connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set pin [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [expr {max([$pin yMin], [$core yMin])}]
    $buffer setPlacementStatus PLACED
    puts "eco: $name buffered at its pin"
  }
  repair_functional_setup $::setup_margin_ps
}
