set database $::env(DB)
set out_dir $::env(OUT)
set level $::env(LEVEL)
if {![file exists $database]} {
  puts stderr "Error: database $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file mkdir $out_dir
puts "spare_report: $level from $database"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {max(int(ceil($fraction * [llength $sorted])) - 1, 0)}]
  lindex $sorted $index
}

proc csv_line {fields} {
  join [lmap field $fields {
    if {[regexp {[",]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    set field
  }] ,
}

# SPARES AND REGISTERS
set kinds {inv buf nand nor aoi oai xor flop gate}
set spares {}
set strays {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {[regexp {^spare_(c[0-9][0-9])_([a-z]+)[0-9]+$} $name -> cluster kind]} {
      lappend spares [list $name $cluster $kind $inst]
    } else {
      lappend strays $name
    }
  } elseif {[regexp {^(SDFH|SDFL|DFF).*_ASAP7_} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set clusters [lsort -unique [lmap spare $spares {lindex $spare 1}]]

foreach kind $kinds {
  set sites($kind) {}
  set reach($kind) {}
}
foreach spare $spares {
  lassign $spare name cluster kind inst
  if {$kind in $kinds} {
    lappend sites($kind) [concat [centre $inst] $cluster]
  }
}

# REACH
# The nearest cluster is taken as the nearest spare of any kind, so its
# distance is the smallest of the kind distances.
set reach(cluster) {}
set beyond {}
set reach_rows {}
foreach inst $registers {
  lassign [centre $inst] x y
  set row [list [$inst getName] [format %.3f $x] [format %.3f $y]]
  set cluster_distance ""
  set cluster_id ""
  foreach kind $kinds {
    set nearest ""
    foreach site $sites($kind) {
      lassign $site site_x site_y site_cluster
      set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_cluster $site_cluster
      }
    }
    if {$nearest eq ""} {
      lappend row ""
      continue
    }
    lappend row [format %.3f $nearest]
    lappend reach($kind) $nearest
    if {$cluster_distance eq "" || $nearest < $cluster_distance} {
      set cluster_distance $nearest
      set cluster_id $nearest_cluster
    }
  }
  if {$cluster_distance ne ""} {
    lappend reach(cluster) $cluster_distance
    if {$cluster_distance > 30.0} {
      lappend beyond [list [$inst getName] $cluster_distance]
    }
    set cluster_distance [format %.3f $cluster_distance]
  }
  lappend reach_rows [concat $row $cluster_distance $cluster_id]
}

set file [open $out_dir/spare_reach.csv w]
puts $file [csv_line [concat register x y $kinds cluster_distance cluster]]
foreach row [lsort -dictionary -index 0 $reach_rows] {
  puts $file [csv_line $row]
}
close $file

puts "reach: [llength $registers] registers, distances in um from centre to centre"
foreach kind [concat $kinds cluster] {
  if {[llength $reach($kind)] == 0} {
    puts [format "reach: %-7s no spare found" $kind]
    continue
  }
  puts [format "reach: %-7s largest %7.2f um, 95th percentile %7.2f um" $kind \
    [percentile $reach($kind) 1.0] [percentile $reach($kind) 0.95]]
}
foreach entry [lsort -real -decreasing -index 1 $beyond] {
  puts [format "beyond: %s %.2f um" {*}$entry]
}
puts "reach: [llength $beyond] registers beyond 30 um of a cluster"

# HAND-OFF LIST
set rows {}
foreach spare $spares {
  lassign $spare name cluster kind inst
  set box [$inst getBBox]
  lappend rows [list $name [[$inst getMaster] getName] [format %.3f [expr {[$box xMin] / double($units)}]] \
    [format %.3f [expr {[$box yMin] / double($units)}]] [$inst getOrient] $cluster]
}
set file [open $out_dir/spares.csv w]
puts $file [csv_line {name master x y orientation cluster}]
foreach row [lsort -dictionary -index 5 [lsort -dictionary -index 0 $rows]] {
  puts $file [csv_line $row]
}
close $file
puts "spare_report: wrote $out_dir/spare_reach.csv and $out_dir/spares.csv"

# READINESS
set failures 0

proc verdict {cluster what problems} {
  if {[llength $problems] == 0} {
    puts "ok    $cluster: $what"
    return
  }
  foreach problem $problems {
    puts "FAIL  $cluster: $problem"
    incr ::failures
  }
}

if {[llength $registers] == 0} {
  puts "FAIL  no register found for the reach"
  incr failures
}
if {[llength $spares] == 0} {
  puts "FAIL  no spare cell in $database"
  incr failures
}
foreach name $strays {
  puts "FAIL  $name does not follow the spare naming"
  incr failures
}

set planned {inv 2 buf 1 nand 2 nor 2 aoi 1 oai 1 xor 1 flop 2 gate 1 tie 1}
set masters {
  inv INVx2_ASAP7_75t_L buf BUFx4_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L
  aoi AOI22x1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L xor XOR2x1_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L
  gate ICGx1_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L
}
foreach cluster $clusters {
  set members [lsearch -all -inline -index 1 $spares $cluster]
  set tie_name spare_${cluster}_tie
  set driver spare_${cluster}_tie0/L

  # Cells as planned
  set problems {}
  set counts [dict map {kind count} $planned {expr 0}]
  foreach spare $members {
    lassign $spare name - kind inst
    dict incr counts $kind
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $kind] && $master ne [dict get $masters $kind]} {
      lappend problems "$name is $master, not [dict get $masters $kind]"
    }
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
    }
  }
  dict for {kind count} $counts {
    set expected [expr {[dict exists $planned $kind] ? [dict get $planned $kind] : 0}]
    if {$count != $expected} {
      lappend problems "$count $kind cells, $expected planned"
    }
  }
  if {[$block findInst spare_${cluster}_tie0] eq "NULL"} {
    lappend problems "spare_${cluster}_tie0 is missing"
  }
  verdict $cluster "[llength $members] cells as planned and placed" $problems

  # Tie net
  set problems {}
  set tie [$block findNet $tie_name]
  if {$tie eq "NULL"} {
    lappend problems "$tie_name is missing"
  } else {
    set driven 0
    foreach iterm [$tie getITerms] {
      set pin [$iterm getName]
      if {$pin eq $driver} {
        set driven 1
      } elseif {![string match spare_${cluster}_* [[$iterm getInst] getName]] || ![$iterm isInputSignal]} {
        lappend problems "$pin is on $tie_name"
      }
    }
    if {!$driven} {
      lappend problems "$tie_name is not driven by $driver"
    }
    foreach bterm [$tie getBTerms] {
      lappend problems "port [$bterm getName] is on $tie_name"
    }
    if {![$tie isDoNotTouch]} {
      lappend problems "$tie_name has no dont_touch"
    }
  }
  verdict $cluster "$tie_name driven by $driver alone, with spare inputs only and dont_touch" $problems

  # Spare pins
  set input_problems {}
  set output_problems {}
  set touch_problems {}
  set inputs 0
  set outputs 0
  foreach spare $members {
    lassign $spare name - kind inst
    if {![$inst isDoNotTouch]} {
      lappend touch_problems "$name has no dont_touch"
    }
    if {$kind eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
      if {[$iterm isInputSignal]} {
        incr inputs
        if {$net eq "NULL" || [$net getName] ne $tie_name} {
          lappend input_problems "[$iterm getName] is on $net_name, not $tie_name"
        }
      } elseif {[$iterm isOutputSignal]} {
        incr outputs
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend output_problems "[$iterm getName] drives $net_name, which has other pins"
        }
      }
    }
  }
  verdict $cluster "$inputs spare inputs on $tie_name" $input_problems
  verdict $cluster "$outputs spare outputs open" $output_problems
  verdict $cluster "dont_touch on [llength $members] cells" $touch_problems
}

# VERDICT
set summary "spare_readiness: [llength $clusters] clusters, [llength $spares] spares"
if {$failures > 0} {
  puts "$summary, FAILED"
  exit 1
}
puts "$summary, passed"
