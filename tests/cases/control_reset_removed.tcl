# Control flip-flop without its reset

# Find the flip-flop behind a valid or ready output, through the output's reset gate, buffers and inverters
proc find_flop {net depth} {
  if {$depth > 8} {
    return NULL
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    return NULL
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    return $driver
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set flop [find_flop [$iterm getNet] [expr {$depth + 1}]]
      if {$flop ne "NULL"} {
        return $flop
      }
    }
  }
  return NULL
}

set block [ord::get_db_block]
set flop NULL
foreach port {mmu_rsp_valid l2_rsp_valid fb_rd_req_valid fb_wr_req_valid l2_req_ready mmu_req_ready} {
  set flop [find_flop [[$block findBTerm $port] getNet] 0]
  if {$flop ne "NULL"} {
    break
  }
}
if {$flop eq "NULL"} {
  error "case: no output is driven by a flip-flop through gates"
}

# Feed the flip-flop its own output, so that it holds its power-up value forever
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
puts "case: $port now comes from [$flop getName], which holds its power-up value"
