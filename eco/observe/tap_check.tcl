read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# FOLD TABLE
set chains {}
set rows 0
set table [open $::env(ECO_TABLE)]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match macro_number* $line]} continue
  lassign [split $line \t] number macro bit position pin pins term net
  if {![dict exists $chains $macro $bit]} { dict set chains $macro $bit {} }
  dict set chains $macro $bit [linsert [dict get $chains $macro $bit] end [list $position $pin [split $pins ,]]]
  incr rows
}
close $table
if {$rows == 0} { error "the fold table $::env(ECO_TABLE) has no rows" }

proc pin_net {macro pin} {
  set iterm [[[ord::get_db_block] findInst $macro] findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

# The one load of a net that is the given pin of the given cell.
proc has_load {net inst_name pin} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $inst_name && [[$iterm getMTerm] getName] eq $pin} { return 1 }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# TAPS
# Every net of the table reaches all its macro pins straight, carries exactly one load of this macro's fold,
# and that load is the input of its bit's chain that the table gives.
set tapped 0
dict for {macro bits} $chains {
  set short [lindex [split $macro .] 1]
  dict for {bit chain} $bits {
    set mux [$block findInst eco_observe_${short}_mux_$bit]
    if {$mux eq "NULL"} {
      fail "$macro bit $bit has no multiplexer"
      continue
    }
    set length [llength $chain]
    foreach leaf $chain {
      lassign $leaf position pin pins
      set net [pin_net $macro $pin]
      if {$net eq "NULL"} {
        fail "$macro/$pin is not connected"
        continue
      }
      foreach other $pins {
        if {[pin_net $macro $other] ne $net} { fail "$macro/$other is not on [$net getName] with $pin: a cell lies between" }
      }

      set fold_loads {}
      foreach iterm [$net getITerms] {
        if {[string match eco_observe_${short}_* [[$iterm getInst] getName]]} {
          lappend fold_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {$length == 1} {
        set expected eco_observe_${short}_mux_$bit/A1
      } elseif {$position == 0} {
        set expected eco_observe_${short}_xor_${bit}_1/A
      } else {
        set expected eco_observe_${short}_xor_${bit}_$position/B
      }
      if {$fold_loads ne [list $expected]} {
        fail "$macro/$pin ([$net getName]) has fold loads {$fold_loads}, not $expected"
      } else {
        incr tapped
      }
    }

    # CHAIN
    for {set gate 1} {$gate < $length} {incr gate} {
      set inst [$block findInst eco_observe_${short}_xor_${bit}_$gate]
      if {$inst eq "NULL"} {
        fail "$macro bit $bit has no XOR gate $gate"
        continue
      }
      set next [expr {$gate + 1 < $length ? "eco_observe_${short}_xor_${bit}_[expr {$gate + 1}] A" : "eco_observe_${short}_mux_$bit A1"}]
      if {![has_load [output_net $inst] {*}$next]} { fail "$macro bit $bit: XOR gate $gate does not feed [join $next /]" }
    }

    # MULTIPLEXER
    set dout [pin_net $macro A_DOUT\[$bit\]]
    if {![has_load $dout [$mux getName] A0]} { fail "$macro/A_DOUT\[$bit\] does not reach [$mux getName]/A0" }
    set flops 0
    set captured [output_net $mux]
    if {$captured ne "NULL"} {
      foreach iterm [$captured getITerms] {
        if {[string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} { incr flops }
      }
    }
    if {$flops != 1} { fail "[$mux getName] drives $flops read register flops" }
  }
}

set report [open $::env(ECO_TAP_REPORT) w]
foreach failure $failures { puts $report "FAIL $failure" }
puts $report "$tapped of $rows nets of the fold table carry their tap on the macro pins' own net"
puts $report [expr {[llength $failures] ? "TAP CHECK FAIL" : "TAP CHECK PASS"}]
close $report
if {[llength $failures]} {
  puts stderr "tap check: [llength $failures] failures"
  exit 1
}
