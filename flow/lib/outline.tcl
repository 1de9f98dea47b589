# BASE DATABASE
# The reduced outline takes its pins, macros and scan chains from the level's
# signed-off database, which is read into a database of its own.
proc base_block {} {
  global base_database base_db
  if {![info exists base_db]} {
    if {![file exists $base_database]} {
      fail "base database $base_database is missing"
    }
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $base_database
  }
  return [[$base_db getChip] getBlock]
}

proc signal_bterms {block} {
  set bterms {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# PINS AND MACROS FROM THE BASE
# Every signal pin gets the shapes of its namesake in the base, and every macro
# its origin and orientation. Whatever the level's own plan put elsewhere is
# moved and counted; the stage stops if a pin or macro has no namesake.
# The rows end lower in the reduced outline. Where a macro that stands inside
# the base's core reaches above them (the slice's upper banks), the level's own
# macro plan, which follows the rows, stands for every macro. The slices stand
# flush with the north edge, outside the core in both outlines.
proc base_macros_fit {} {
  set core [[block] getCoreArea]
  set base_core [[base_block] getCoreArea]
  foreach base_inst [[base_block] getInsts] {
    set top [[$base_inst getBBox] yMax]
    if {[[$base_inst getMaster] isBlock] && $top <= [$base_core yMax] && $top > [$core yMax]} {
      return 0
    }
  }
  return 1
}

proc restore_base_floorplan {} {
  set base [base_block]
  set tech [ord::get_db_tech]

  set moved_pins 0
  set base_names {}
  foreach base_bterm [signal_bterms $base] {
    set name [$base_bterm getName]
    lappend base_names $name
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "port $name of the base is missing"
    }
    set shapes [pin_shapes $base_bterm]
    if {[pin_shapes $bterm] eq $shapes} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus FIRM
    incr moved_pins
  }
  foreach bterm [signal_bterms [block]] {
    if {[lsearch -exact $base_names [$bterm getName]] < 0} {
      fail "port [$bterm getName] is not in the base"
    }
  }

  set moved_macros 0
  set macros 0
  set ::macros_from_base [base_macros_fit]
  foreach base_inst [$base getInsts] {
    if {![[$base_inst getMaster] isBlock] || !$::macros_from_base} {
      continue
    }
    incr macros
    set inst [[block] findInst [$base_inst getName]]
    if {$inst eq "NULL"} {
      fail "macro [$base_inst getName] of the base is missing"
    }
    set orientation [$base_inst getOrient]
    set location [$base_inst getLocation]
    if {[$inst getOrient] eq $orientation && [$inst getLocation] eq $location} {
      continue
    }
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    incr moved_macros
  }
  puts "floorplan: [llength $base_names] pins and $macros macros at the base's coordinates,\
    $moved_pins pins and $moved_macros macros moved there from the level's own plan"
  if {!$::macros_from_base} {
    puts "floorplan: the base's macros reach above the rows, so the level's own macro plan stands"
  }
}

# Pins and macros are compared with the base once more after the stage's
# other steps, which could move a pin or a macro.
proc check_base_floorplan {} {
  set base [base_block]
  set faults {}
  foreach base_bterm [signal_bterms $base] {
    set bterm [[block] findBTerm [$base_bterm getName]]
    if {$bterm eq "NULL" || [pin_shapes $bterm] ne [pin_shapes $base_bterm]} {
      lappend faults "pin [$base_bterm getName]"
    }
  }
  foreach base_inst [$base getInsts] {
    if {[[$base_inst getMaster] isBlock] && $::macros_from_base} {
      set inst [[block] findInst [$base_inst getName]]
      if {$inst eq "NULL" || [$inst getOrient] ne [$base_inst getOrient] ||
          [$inst getLocation] ne [$base_inst getLocation]} {
        lappend faults "macro [$base_inst getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    fail "[llength $faults] pins or macros differ from $::base_database"
  }
  puts "floorplan: every pin[expr {$::macros_from_base ? " and macro" : ""}] matches $::base_database"
}

# SCAN CHAINS OF THE BASE
# A chain is traced from its scan input through the SI pins, past any buffers
# and inverters that repair added, to its scan output. The result is the list
# of flop names in shift order.
proc base_chain {index} {
  set bterm [[base_block] findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    fail "the base has no port scan_in\[$index\]"
  }
  set names {}
  set net [$bterm getNet]
  while {1} {
    lassign [scan_link $net "scan_out\[$index\]"] kind flop
    if {$kind eq "port"} {
      return $names
    }
    if {$kind ne "flop" || [llength $names] > 100000} {
      fail "chain $index of the base breaks after [llength $names] flops"
    }
    lappend names [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
}

proc scan_link {net port} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {none ""}
}
