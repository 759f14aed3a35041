# Scan chain stitching

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_level [$scan_block getName]
puts "scan_stitch: $scan_level"

# Chains of the level, by scan_in and scan_out bit
set scan_bits [dict get {
  xbar_slice {0 7}
  xbar_queue {0 11}
  xbar_top   {44 53}
} $scan_level]
set scan_limit 600

# Collect the scan flops with their centres
set scan_flops {}
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  lappend scan_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
}

# A step to a flop of another gated clock costs as much as 30 um of wire.
# Each such step is a shift path between two gated branches, whose skew the
# slice's first routed runs paid for with about 2,500 hold buffers.
set scan_clock_penalty [expr {30 * [$scan_block getDbUnitsPerMicron]}]
set scan_total [llength $scan_flops]
lassign $scan_bits scan_first scan_last
set scan_chains [expr {$scan_last - $scan_first + 1}]
set scan_longest [expr {($scan_total + $scan_chains - 1) / $scan_chains}]
puts "scan_stitch: $scan_total flops on $scan_chains chains of at most $scan_longest"
if {$scan_longest > $scan_limit} {
  error "scan_stitch: $scan_longest flops a chain is over $scan_limit"
}

# Order the chain ports from west to east by their scan_in pins
set scan_ports {}
for {set bit $scan_first} {$bit <= $scan_last} {incr bit} {
  set port [$scan_block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$scan_block findBTerm "scan_out\[$bit\]"] eq "NULL"} {
    error "scan_stitch: $scan_level has no scan_in\[$bit\] or scan_out\[$bit\]"
  }
  lassign [$port getFirstPinLocation] placed pin_x pin_y
  if {!$placed} {
    set pin_x $bit
    set pin_y 0
  }
  lappend scan_ports [list $bit $pin_x $pin_y]
}
set scan_ports [lsort -integer -index 1 $scan_ports]

# Cut the flops into vertical strips of balanced counts, one a chain
set scan_flops [lsort -integer -index 1 $scan_flops]
set scan_orders {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$scan_total / $scan_chains + ($chain < $scan_total % $scan_chains ? 1 : 0)}]
  set strip [lrange $scan_flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Walk the strip from its scan_in pin to the nearest flop each step,
  # staying on one gated clock while it has flops nearby
  lassign [lindex $scan_ports $chain] bit x y
  set clock ""
  set order {}
  while {[llength $strip]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $strip {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {[lindex $flop 3] ne $clock} {
        set distance [expr {$distance + $scan_clock_penalty}]
      }
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $strip $best] inst x y clock
    lappend order $inst
    set strip [lreplace $strip $best $best]
  }
  dict set scan_orders [lindex $scan_ports $chain 0] $order
}

# Stitch each chain from scan_in through QN to SI, and back to scan_out
set scan_report {}
dict for {bit order} [lsort -integer -stride 2 -index 0 $scan_orders] {
  set port [$scan_block findBTerm "scan_in\[$bit\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "scan_in\[$bit\]"]
    $port connect $net
  }
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $scan_block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Replace the tie on scan_out with a buffer from the last QN, so that the port wire stays off the functional net
  set last [lindex $order end]
  set out_net [[$scan_block findBTerm "scan_out\[$bit\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      error "scan_stitch: scan_out\[$bit\] is driven by [$driver getName], not a tie"
    }
    odb::dbInst_destroy $driver
  }
  regexp {_ASAP7_75t_(\w+)$} [[$last getMaster] getName] -> flavour
  set buffer [odb::dbInst_create $scan_block [$scan_db findMaster BUFx2_ASAP7_75t_$flavour] "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  lappend scan_report [list $bit [llength $order] [[lindex $order 0] getName] [$last getName]]
  puts "scan_stitch: chain $bit, [llength $order] flops"
}

# Write the chain report
set path [file join build $scan_level scan_chains.txt]
file mkdir [file dirname $path]
set channel [open $path w]
puts $channel "# SDFH has only QN, so every stage inverts: scan_out shows scan_in inverted when the chain length is odd."
puts $channel [format "%-6s %-7s %-48s %s" chain length "first flop" "last flop"]
foreach row $scan_report {
  lassign $row bit length first last
  puts $channel [format "%-6d %-7d %-48s %s" $bit $length [string map {\\ {}} $first] [string map {\\ {}} $last]]
}
close $channel
puts "scan_stitch: wrote $path"
