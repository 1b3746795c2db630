set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set macro_masters $::env(MACROS)

# Liberty, LVT and SLVT
# Stages before the tree read the slow corner alone. A stage that repairs
# hold sets corners to {slow fast} before it sources this file.
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
suppress_message STA 1212
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  set which [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$which $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$which $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$which $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$which $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$which $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # the macros have a typical view only
  foreach master $macro_masters {
    read_liberty {*}$which $platform/lib/NLDM/$master.lib
  }
}

proc open_database {name} {
  read_db $::build/$name.odb
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4*}]
}

# Reads the constraints, which also carry the derates, sets the wire
# models, and returns the warnings that read_sdc printed.
proc read_constraints {} {
  tee -quiet -variable output [list read_sdc $::env(SDC_FILE)]
  puts $output
  set warnings {}
  foreach line [split $output \n] {
    if {[string match {*WARNING*} $line]} {
      lappend warnings $line
    }
  }

  # The constraints leave scan_en free so that shift paths get their hold
  # repair at the functional clocks. Its setup paths are timed in capture
  # mode at the 10 ns test clock with the 3 ns budget of the scan ports,
  # and sign-off holds it at 0 in func, so the flow drops them here rather
  # than buffer 27,000 SE pins for the functional period.
  set_false_path -setup -from [get_ports scan_en]

  source $::platform/setRC.tcl
  return $warnings
}
