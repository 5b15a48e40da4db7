# Kit views (needs design settings; gives tech_lef, cell_lefs, macro_lefs, cell_gds and liberty_files CORNER)

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]

set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}

set cell_gds {}
foreach flavor $vt_flavors {
  lappend cell_gds [file join $platform_dir gds asap7sc7p5t_28_${flavor}_220121a.gds]
}

set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs [file join $platform_dir lef $master.lef]
}
if {[info exists extra_lefs]} {
  lappend macro_lefs {*}$extra_lefs
}

# Return the cell and macro Liberty files of one corner (SS, TT or FF)
proc liberty_files {corner} {
  global platform_dir vt_flavors macro_masters
  set files {}
  foreach flavor $vt_flavors {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend files {*}[glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*]]
    }
  }
  # The memories have a typical view only, used at every corner.
  foreach master $macro_masters {
    lappend files [file join $platform_dir lib NLDM $master.lib]
  }
  if {[info exists ::extra_liberty($corner)]} {
    lappend files {*}$::extra_liberty($corner)
  }
  return $files
}
