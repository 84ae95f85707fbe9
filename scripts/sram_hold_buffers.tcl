# Hold buffers ahead of the SRAM inputs

# Count every hold buffer of a database, and those in the chains that end on
# an SRAM input pin, read backwards from each pin through the hold buffers
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set total 0
set on_srams 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr total
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} {
        break
      }
      incr on_srams
      set net [[$driver findITerm A] getNet]
    }
  }
}
if {$total == 0} {
  puts "sram_hold_buffers: FAIL no hold buffer in $::env(HOLD_DB)"
  exit 1
}
puts "sram_hold_buffers: $total hold buffers, $on_srams of them ahead of SRAM inputs, in $::env(HOLD_DB)"
