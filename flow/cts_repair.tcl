global sram_clock_taps
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 934 "[$net getName] has no driver"
}

# SRAM CLOCK PINS
# A macro's clock pin (25 fF) loads a leaf as much as forty registers do, so
# each macro gets a leaf buffer of its own in the channel at its pin edge. It
# is fed from the branch that feeds the nearest leaf buffer of the registers
# on the same root net, which keeps the macro within a buffer of them.
set index 0
foreach tap $sram_clock_taps {
  lassign $tap macro_name root_name register_names
  set macro [$block findInst $macro_name]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y

  # The tree builder puts a few ungated registers on the tree that feeds the
  # clock gates, whose root lies at the clock pin. Only leaves of the register
  # tree are taken, or a macro would be clocked from the root.
  set leaf_drivers {}
  foreach register_name $register_names {
    set leaf [[[$block findInst $register_name] findITerm CLK] getNet]
    if {![string match *_regs [$leaf getName]]} {
      continue
    }
    set driver [driver_of $leaf]
    lassign [$driver getLocation] x y
    lappend leaf_drivers [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $driver]
  }
  if {![llength $leaf_drivers]} {
    utl::error FLW 935 "no register leaf near $macro_name"
  }
  set leaf_driver [lindex [lsort -integer -index 0 $leaf_drivers] 0 1]
  set branch [[$leaf_driver findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net

  set step [expr {([$macro getOrient] eq "MY" ? 2.5 : -2.5) * $micron}]
  $buffer setLocation [expr {int($pin_x + $step)}] [expr {int($pin_y - $micron)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 "$macro_name clocked by sram_clock_buffer_$index from [$branch getName]"
  incr index
}
global_connect

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean arrival at the registers, which is known only
# now, so the SDC is read again. Scan enable and test mode are freed again so
# that the shift paths keep their hold repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
source $::env(BLOCK_FLOW_DIR)/synth_free_test_inputs.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "After the tree, before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# SLEW, SETUP AND HOLD
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

# CLOCK ROUTING RULE
# Trunk and branch nets of both trees get double spacing. Leaf nets keep the
# default rule, because their register pins are reached on M1 to M3.
create_ndr -name clock_double_space -spacing {M2:2X M3:2X M4:2X M5:2X M6:2X M7:2X}
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
set spaced 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set leaf 0
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match SDFH* [$master getName]]} {
      set leaf 1
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  lappend pending {*}$next
  if {!$leaf} {
    assign_ndr -ndr clock_double_space -net [$net getName]
    incr spaced
  }
}
utl::info FLW 933 "$spaced clock nets get double spacing"
