# ============================================================================
# parasitics.tcl                 Wire RC fitted to sign-off extraction
# ============================================================================

# The platform's wire RC, correlated on small blocks, gives Metal5 a third
# of the capacitance that sign-off extracts on this die, so repair passed
# long nets that then failed their slew and load limits. The values below
# are a least-squares fit of sign-off's typical extraction to routed length
# per layer (flow/common/fit_layer_rc.py) over 7,387 nets of 50 um or more
# of the routed top of run E. Resistance includes the vias. Sign-off scales
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one.
set layer_rc {
  Metal1 2.50E-03 1.35E-04
  Metal2 1.12E-03 1.35E-04
  Metal3 0.96E-03 1.72E-04
  Metal4 0.71E-03 1.59E-04
  Metal5 0.79E-03 2.12E-04
}
set signal_rc {0.90E-03 1.76E-04}
set clock_rc  {0.85E-03 1.78E-04}

# One corner alone is the default corner and takes no -corner option
set corners slow
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 0} {
  set corners $::env(CORNERS)
}

foreach corner $corners {
  set args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc {*}$args -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc {*}$args -signal -resistance [lindex $signal_rc 0] -capacitance [expr {[lindex $signal_rc 1] * $scale}]
  set_wire_rc {*}$args -clock  -resistance [lindex $clock_rc 0]  -capacitance [expr {[lindex $clock_rc 1] * $scale}]
}

# Vias as on the platform
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-3
}
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
