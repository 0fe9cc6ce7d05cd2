# Bad case of the tap check: the first tap whose net is driven by a buffer moves to the net ahead of it.
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match eco_observe_*_xor_* [$inst getName]]} continue
  set tap [$inst findITerm B]
  set net [$tap getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set ahead [[[$iterm getInst] findITerm A] getNet]
      $tap disconnect
      $tap connect $ahead
      puts "moved [$inst getName]/B from [$net getName] to [$ahead getName]"
      write_db $::env(ECO_BAD_DB)
      exit 0
    }
  }
}
error "no tap on a buffered net"
