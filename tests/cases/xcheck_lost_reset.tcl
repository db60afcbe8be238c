read_db $::env(CHECKS_DB)
set block [ord::get_db_block]

# XC_VALID REGISTER WITHOUT ITS DATA INPUT
# The register is found from the port back through buffers and inverters. With
# D open it never leaves the unknown state, as a register without reset would
# if its next state depended on itself.
set net [[$block findBTerm xc_valid] getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 971 "[$net getName] has no driver"
  }
  set master [[$driver getMaster] getName]
  if {[$driver findITerm D] ne "NULL"} {
    break
  }
  if {![regexp {^(BUF|HB|INV)} $master]} {
    utl::error FLW 972 "xc_valid is driven by [$driver getName] ($master), not by a register"
  }
  set net [[$driver findITerm A] getNet]
}
[$driver findITerm D] disconnect
puts "opened D of [$driver getName] ($master)"

write_db $::env(BAD_DB)
