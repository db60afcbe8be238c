# A copy of a routed database in which the first signal net with two or more
# pins and at least one guide loses its guides. The guide check must name it.
read_db $::env(CHECKS_DB)
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
      && [llength [$net getGuides]] > 0} {
    $net clearGuides
    puts "GUIDES cleared on [$net getName]"
    break
  }
}

write_db $::env(BAD_DB)
