# Response gate of another function

# Find the flip-flop behind bit 0 of the MMU response group, through buffers and inverters
set block [ord::get_db_block]
set port {mmu_rsp_data[0]}
set net [[$block findBTerm $port] getNet]
set flop NULL
for {set depth 0} {$depth < 8 && $flop eq "NULL"} {incr depth} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    break
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    set flop $driver
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    break
  }
}
if {$flop eq "NULL"} {
  error "case: $port is not driven by a flip-flop through buffers"
}

# Find the gate that drives the flip-flop's D pin
set gate NULL
foreach iterm [[[$flop findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq "NULL"} {
  error "case: the D pin of [$flop getName] has no driver"
}

# Swap the gate for its dual, which has the same pins and another function
set old_master [[$gate getMaster] getName]
set new_name ""
foreach {from to} {AOI OAI OAI AOI AO OA OA AO NAND NOR NOR NAND AND OR OR AND XNOR XOR XOR XNOR} {
  if {[string match ${from}* $old_master]} {
    set new_name $to[string range $old_master [string length $from] end]
    break
  }
}
if {$new_name eq ""} {
  error "case: no dual of $old_master for [$gate getName]"
}
set new_master [[ord::get_db] findMaster $new_name]
if {$new_master eq "NULL"} {
  error "case: the kit has no $new_name for [$gate getName]"
}
$gate swapMaster $new_master
puts "case: $port now comes from [$flop getName], whose D gate [$gate getName] is $new_name instead of $old_master"
