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

# CLOCK CELL PADDING
# On r8 the detailed router's last markers sat in two heaps of split clock
# gates beside their BUFx12 tree buffers, and its tail passes to 0 markers
# took about an hour (runs/r8_route.rst). Clock gates and clock buffers get
# one empty site on each side at every legalization from the tree stage to the
# last repair before detailed routing, so that their pins keep room for
# access. The padding lives in the session, so each stage sets it again before
# it legalizes. The routed repair and the B0 ECO legalize their new cells
# without it.
proc pad_clock_cells {} {
  set cells [concat [get_cells -quiet -filter "ref_name =~ ICG*" *] [get_cells -quiet -filter "ref_name =~ BUF*" clkbuf_*]]
  set_placement_padding -instances $cells -left 1 -right 1
  utl::info FLW 956 "[llength $cells] clock gates and clock buffers padded by one site on each side"
}
