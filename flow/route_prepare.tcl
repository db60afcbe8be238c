set block [ord::get_db_block]

# CLOCK ROUTING RULE
# Trunk and branch nets of both trees get double spacing. Leaf nets keep the
# default rule, because their register pins are reached on M1 to M3. The rule
# is given here rather than to the tree builder, because with it repair after
# the tree stops (ODB-0445).
create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M2:M7 *1}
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
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr spaced
  }
}
utl::info FLW 933 "$spaced clock nets get double spacing"
