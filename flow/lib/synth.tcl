yosys -import

set level $::env(LEVEL)
set threads $::env(THREADS)
source flow/lib/kit.tcl
source flow/lib/config.tcl
source flow/$level/setup.tcl
set out build/$level

# LIBRARIES
# Mapping is done at the slow corner in LVT alone; SLVT is left to timing repair.
set map_libs [kit_libs slow L]
foreach lib $map_libs {
  read_liberty -lib $lib
}
foreach macro $memory_macros {
  read_liberty -lib [kit_macro_lib $macro]
}

# ELABORATION
set slang_args [list --top $design -D SYNTHESIS -I rtl --keep-hierarchy --threads $threads]
foreach module $hardened_blocks {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[rtl_files]
hierarchy -check -top $design

# Units listed in the setup keep their own module, so their cells carry the
# unit's name into the layout; the rest is flattened into the level.
# Elaboration names each instance's module after its path (rotate_lane$pca_slice.gen_lane[0]...).
foreach module $keep_modules {
  select -assert-min 1 "$module\$*"
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}
synth -top $design -run begin:coarse
yosys proc

# Registers that the RTL duplicates on purpose (a reset copy at each end of a
# long bus) would be merged as equal cells; they are kept apart.
foreach register $keep_registers {
  select -assert-count 1 "w:$register" %ci1:+\$dff\[Q\] t:\$dff %i
  setattr -set keep 1 "w:$register" %ci1:+\$dff\[Q\] t:\$dff %i
}
# Carry chains map to Kogge-Stone prefix adders, because ripple carries miss
# the period on the 32-bit accumulators.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v -run coarse:
opt_clean -purge

# Registers are named after the signal they hold (tap_count_reg[3]).
yosys rename -wire -suffix _reg {t:$_*DFF*}

# MAPPING
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [kit_seq_lib slow L] {*}$dont_use_args
opt

set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.9"
close $handle

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

setundef -zero
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge
check -assert -mapped

# NETLIST AND COUNTS
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v

# Elaboration leaves the hardened blocks' local parameters on their instances,
# which the layout's netlist reader rejects; a black box takes none.
if {[llength $hardened_blocks] > 0} {
  set handle [open $out/synth.v]
  set netlist [read $handle]
  close $handle
  foreach module $hardened_blocks {
    regsub -all "\n(\\s*)$module #\\(\[^;\]*?\\) (\\S+) \\(" $netlist "\n\\1$module \\2 (" netlist
  }
  set handle [open $out/synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
tee -o $out/synth_stat.txt stat -top $design {*}$liberty_args
tee -q -o $out/synth_stat.json stat -json -top $design {*}$liberty_args
set handle [open $out/synth_stat.json]
set stat [read $handle]
close $handle
if {![regexp {"design": \{[^\}]*"num_cells": *([0-9]+),} $stat -> cells]} {
  error "no cell count in $out/synth_stat.json"
}
puts "\nsynth: $cells cells (limit $cell_limit, plan $cell_plan)"
