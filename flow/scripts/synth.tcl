# Synthesis stage (yosys -c; env SETTINGS and BUILD; writes DESIGN/1_synth.v and reports/synth_stat.txt)

yosys -import
source $::env(SETTINGS)
source [file join [file dirname [info script]] libraries.tcl]
set build_dir [file join $::env(BUILD) $design]
file mkdir [file join $build_dir lib] [file join $build_dir reports]

# Unpack the slow corner for ABC
set slow_libs {}
foreach file [liberty_files SS] {
  if {[file extension $file] eq ".gz"} {
    set plain [file join $build_dir lib [file rootname [file tail $file]]]
    exec gzip -dc $file > $plain
  } else {
    set plain [file join $build_dir lib [file tail $file]]
    file copy -force $file $plain
  }
  lappend slow_libs $plain
}
set primary_tag [lindex $vt_flavors 0]
set primary_seq [lsearch -inline $slow_libs *_SEQ_${primary_tag}VT_*]

set liberty_args {}
foreach file $slow_libs {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach file $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Read the RTL
set parameter_args {}
foreach {name value} $rtl_parameters {
  lappend parameter_args -G $name=$value
}
read_slang -D SYNTHESIS --top $design {*}$parameter_args {*}$rtl_files
hierarchy -check -top $design

yosys proc

# Keep register copies that the floorplan places apart
# Flat synthesis would merge registers that load the same data, such as one copy per lane.
if {[info exists keep_registers]} {
  foreach pattern $keep_registers {
    setattr -set keep 1 w:$pattern %ci1 t:\$dff t:\$adff t:\$dffe %u %u %i
  }
}

# Map arrays to one register per entry
# Shift-register arrays would otherwise be widened into a few wide words, whose
# bits no longer carry the entry's name.
memory -nowiden

# Elaborate and optimize flat, without the generic ABC pass
# Carry chains map to Kogge-Stone prefix trees, and no full or half adder cells are used.
synth -top $design -flatten -noabc -extra-map [file join $::env(FLOW_HOME) platforms common lcu_kogge_stone.v]
opt -purge

# Name each flop after the register bit it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops and logic
# Logic named in fast_logic is mapped first, for delay alone, because ABC cannot
# see the memory clock-to-output in front of it and maps it as a chain.
dfflibmap -liberty $primary_seq {*}$dont_use_args
opt
set constraints [file join $build_dir abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $file "set_load 3.9"
close $file
if {[info exists fast_logic]} {
  set speed_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
  foreach source $fast_logic {
    abc -script $speed_script -constr $constraints {*}$liberty_args {*}$dont_use_args a:src=*$source*
  }
}
abc -D $abc_delay_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y

# Check and write
check -assert -mapped
tee -o [file join $build_dir reports synth_stat.txt] stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec [file join $build_dir 1_synth.v]
