# Procedures shared by the tree stage (cts_repair.tcl) and the last repair
# before detailed routing (drt_prepare.tcl).

# The worst slew at the input pins that a clock buffer drives
proc leaf_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  return $worst
}
