# Slow and fast corners for the stages from the clock tree on

# setup.tcl reads the SS views only. Each of its read_liberty calls is taken here into the slow
# corner and repeated with the FF twin for the fast one. The SRAM has one typical view, which
# serves both corners under the SDC's 10% derate.
define_corners slow fast
rename read_liberty read_liberty_scene
proc read_liberty { file } {
  read_liberty_scene -corner slow $file
  read_liberty_scene -corner fast [string map {_SS_ _FF_ _slow.lib _fast.lib} $file]
}

source $::env(ROB_ROOT)/flow/scripts/setup.tcl

rename read_liberty {}
rename read_liberty_scene read_liberty
