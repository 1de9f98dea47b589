read_db $::env(DB)
set block [ord::get_db_block]

# FIRST CLUSTER'S BUFFER
set buffers [lsort [lmap inst [$block getInsts] {
  if {![regexp {^spare_c[0-9][0-9]_buf0$} [$inst getName]]} {
    continue
  }
  $inst getName
}]]
if {[llength $buffers] == 0} {
  puts stderr "Error: no spare buffer in $::env(DB)"
  exit 1
}
set buffer [$block findInst [lindex $buffers 0]]
set pin [$buffer findITerm A]
set tie [$pin getNet]

# FUNCTIONAL NET
set net NULL
foreach register [$block getInsts] {
  if {[string match spare_* [$register getName]] || ![regexp {^(SDFH|SDFL|DFF)} [[$register getMaster] getName]]} {
    continue
  }
  set net [[$register findITerm D] getNet]
  if {$net ne "NULL"} {
    break
  }
}
if {$net eq "NULL"} {
  puts stderr "Error: no register with a connected D pin in $::env(DB)"
  exit 1
}

# MOVE THE PIN
# The database refuses to connect or disconnect a pin of a dont_touch cell or
# net, so dont_touch is lifted for the edit and set again.
$buffer setDoNotTouch 0
if {$tie ne "NULL"} {
  $tie setDoNotTouch 0
}
$pin disconnect
$pin connect $net
$buffer setDoNotTouch 1
if {$tie ne "NULL"} {
  $tie setDoNotTouch 1
  set tie_name [$tie getName]
} else {
  set tie_name "no net"
}
puts "readiness_broken: [$pin getName] moved from $tie_name to [$net getName], the D net of [$register getName]"
write_db $::env(OUT_DB)
