read_db $::env(CHECKS_DB)
set block [ord::get_db_block]

# XC_VALID REGISTER WITHOUT ITS DATA INPUT
# The output is the frame builder's return_valid register gated by the
# internal core reset, so the register is found by its name. With D open it
# never leaves the unknown state, as a register without reset would if its
# next state depended on itself.
set registers {}
foreach inst [$block getInsts] {
  if {[string match {u_frame_builder.return_valid*} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    lappend registers $inst
  }
}
if {[llength $registers] != 1} {
  utl::error FLW 972 "[llength $registers] registers named u_frame_builder.return_valid, expected 1"
}
set driver [lindex $registers 0]
set master [[$driver getMaster] getName]
[$driver findITerm D] disconnect
puts "opened D of [$driver getName] ($master)"

write_db $::env(BAD_DB)
