# Spares left on a 1.3 top: their list, the reach of each kind from every
# register, and the readiness of those left. The spares that the change used
# (the plan's metal_cells) leave the list and must be off their tie nets.
set level $::env(LEVEL)
set out_dir $::env(OUT)
foreach variable {DB START PLAN} {
  if {![file exists $::env($variable)]} {
    puts "FAIL  $variable: $::env($variable) is missing"
    exit 1
  }
}
source $::env(PLAN)
read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0
puts "spare_report: $level from $::env(DB)"

proc fail_line {text} {
  puts "FAIL  $text"
  incr ::failures
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

# USED SPARES
set used {}
foreach {role name} $metal_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail_line "used spare $name is missing"
    continue
  }
  dict set used $name $role
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[string match spare_*_tie [$net getName]]} {
      fail_line "used spare $name: [[$iterm getMTerm] getName] is still on [$net getName]"
    }
    lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
  }
  if {![$inst isDoNotTouch]} {
    fail_line "used spare $name has no dont_touch"
  }
  puts "used: $name ($role) [join $pins { }]"
}

# SPARES LEFT AND REGISTERS
set kinds {inv buf nand nor aoi oai xor flop gate}
set spares {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(c[0-9][0-9])_([a-z]+)[0-9]+$} $name -> cluster kind] && ![dict exists $used $name]} {
    lappend spares [list $name $cluster $kind $inst]
  } elseif {[regexp {^(SDFH|SDFL|DFF).*_ASAP7_} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
foreach kind $kinds {
  set sites($kind) {}
}
foreach spare $spares {
  lassign $spare name cluster kind inst
  if {$kind in $kinds} {
    lappend sites($kind) [centre $inst]
  }
}

# REACH
# For every register the nearest spare left of each kind; the cluster
# distance is the smallest of them.
set largest [dict create]
set beyond {}
foreach inst $registers {
  lassign [centre $inst] x y
  set nearest_any ""
  foreach kind $kinds {
    set nearest ""
    foreach site $sites($kind) {
      set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      continue
    }
    if {![dict exists $largest $kind] || $nearest > [dict get $largest $kind]} {
      dict set largest $kind $nearest
    }
    if {$nearest_any eq "" || $nearest < $nearest_any} {
      set nearest_any $nearest
    }
  }
  if {$nearest_any ne "" && $nearest_any > 30.0} {
    lappend beyond [list [$inst getName] $nearest_any]
  }
  if {$nearest_any ne "" && (![dict exists $largest cluster] || $nearest_any > [dict get $largest cluster])} {
    dict set largest cluster $nearest_any
  }
}
puts "reach: [llength $registers] registers, distances in um from centre to centre"
foreach kind [concat $kinds cluster] {
  if {![dict exists $largest $kind]} {
    puts [format "reach: %-7s no spare left" $kind]
    continue
  }
  puts [format "reach: %-7s largest %7.2f um" $kind [dict get $largest $kind]]
}
foreach entry [lsort -real -decreasing -index 1 $beyond] {
  puts [format "beyond: %s %.2f um" {*}$entry]
}
puts "reach: [llength $beyond] registers beyond 30 um of a cluster"

# HAND-OFF LIST
set file [open $out_dir/spares.csv w]
puts $file "name,master,x,y,orientation,cluster"
foreach spare [lsort -dictionary -index 0 $spares] {
  lassign $spare name cluster kind inst
  set box [$inst getBBox]
  puts $file [format "%s,%s,%.3f,%.3f,%s,%s" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [$inst getOrient] $cluster]
}
close $file
puts "spare_report: wrote $out_dir/spares.csv, [llength $spares] spares left"

# READINESS OF THE SPARES LEFT
# Inputs on their cluster's tie net only, outputs open, dont_touch kept
set ready 0
foreach spare $spares {
  lassign $spare name cluster kind inst
  if {![$inst isDoNotTouch]} {
    fail_line "$name has no dont_touch"
  }
  if {$kind eq "tie"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie"} {
        fail_line "$name/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" &&
              [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      fail_line "$name/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
  incr ready
}
set summary "spare_readiness: [llength $spares] spares left, [dict size $used] used"
if {$failures > 0} {
  puts "$summary, FAILED"
  exit 1
}
puts "$summary, passed"
