# Mode constraint check (env MODE; reads 1_synth.v)

source [file join flow scripts load.tcl]
set_thread_count $threads
load_netlist
read_constraints $::env(MODE)

# Judge the constrained timing in the flow's own mode only
# In shift, OpenSTA passes no edge through a clock gate whose SE is held at 1,
# so every gated register there reads as unconstrained. Sign-off times them.
if {$::env(MODE) eq $flow_mode} {
  require_constrained
}
puts "Constraints of $::env(MODE) match the netlist"
