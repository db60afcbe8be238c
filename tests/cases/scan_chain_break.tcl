read_db $::env(CHECKS_DB)
set block [ord::get_db_block]

# The SI pin that a net feeds, through buffers and inverters
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The SI pin of a chain's flop, counted from its scan input
proc scan_input {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 1} {$index <= $position} {incr index} {
    set pin [next_scan_input $net]
    if {$pin eq ""} {
      utl::error FLW 970 "chain $chain ends before flop $position"
    }
    set net [[[$pin getInst] findITerm QN] getNet]
  }
  return $pin
}

# CHAINS 3 AND 4 SWAP AT THEIR 100TH FLOP
set first [scan_input 3 100]
set second [scan_input 4 100]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName]"

# CHAIN 11 CUT AT ITS 200TH FLOP
set cut [scan_input 11 200]
$cut disconnect
puts "cut the scan input of [[$cut getInst] getName]"

write_db $::env(BAD_DB)
