# a bad placed port: chains 2 and 3 cross at their hundredth flop, chain 7 is cut open at its two hundredth, and
# chain 10 takes the first flop of chain 11 onto its end
set block [ord::get_db_block]

# the flop whose SI a net reaches, through buffers and inverters
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      set found [next_flop [[$cell findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flops {index} {
  set flops {}
  set flop [next_flop [[$::block findBTerm "scan_in\[$index\]"] getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  return $flops
}

# crossed
set first [[lindex [chain_flops 2] 99] findITerm SI]
set second [[lindex [chain_flops 3] 99] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# cut
[[lindex [chain_flops 7] 199] findITerm SI] disconnect

# lengthened
set long [chain_flops 10]
set short [chain_flops 11]
set moved [lindex $short 0]
set entry [[$moved findITerm SI] getNet]
set moved_out [[$moved findITerm QN] getNet]
set long_out [[[lindex $long end] findITerm QN] getNet]
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect $long_out
[[lindex $short 1] findITerm SI] disconnect
[[lindex $short 1] findITerm SI] connect $entry
set port [$block findBTerm {scan_out[10]}]
$port disconnect
$port connect $moved_out
