# Lists each net that reaches a functional input pin or the test enable of an SRAM macro in the frozen
# database, with its driver, the register behind it and that register's loads.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set repeater_pattern {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[1-3]_1)$}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# LOADS BEHIND REPEATERS
# The count follows the clone check: every input pin but A_DOUT's own is a load, and buffers, inverters and
# delay cells pass their loads back to the net ahead of them.
proc leaf_loads {net} {
  global repeater_pattern
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $repeater_pattern $master] && [[$iterm getMTerm] getName] eq "A"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr count [leaf_loads [$output getNet]] }
      }
    } else {
      incr count
    }
  }
  return $count
}

# SOURCE OF A NET
# Walks back through repeaters to the first cell that is not one, and counts the inversions on the way.
proc source_of {net} {
  global repeater_pattern
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [list [expr {[llength $ports] ? "port" : "none"}] [$net getName] $net $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $repeater_pattern $master]} {
      return [list $master [$inst getName] $net $inversions]
    }
    if {[string match sg13g2_inv_* $master]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
}

set output [open $::env(ECO_LEAVES) w]
puts $output [join {macro pins net driver driver_cell source_cell source inversions net_loads source_loads} \t]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend macros [$inst getName] }
}
foreach name [lsort $macros] {
  set inst [$block findInst $name]
  set pins_of {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(MEN|WEN|REN|ADDR|DIN|BM|DLY|BIST_EN)} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "$name/$pin is not connected" }
    dict lappend pins_of [$net getName] $pin
  }
  dict for {net_name pins} $pins_of {
    set net [$block findNet $net_name]
    set driver [driver_of $net]
    if {$driver eq ""} { error "net $net_name at $name has no driver" }
    set driver_inst [$driver getInst]
    lassign [source_of $net] source_cell source source_net inversions
    puts $output [join [list $name [join $pins ,] $net_name [$driver_inst getName] [[$driver_inst getMaster] getName] \
      $source_cell $source $inversions [leaf_loads $net] [leaf_loads $source_net]] \t]
  }
}
close $output
