read_db $::env(CHECKS_DB)
set block [ord::get_db_block]
set database [ord::get_db]

# EVERY SECOND LVT CELL TO ITS SLVT TWIN
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    continue
  }
  set twin [$database findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr index] % 2 == 0} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(BAD_DB)
