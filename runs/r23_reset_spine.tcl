# Reset spine from the rst_n pin to the port flags (run 23 trial; not in the flow)

# rst_n clears the port flags of both logic columns in the cycle after the
# pin falls, so it is an input path across half the die. Left to repair, it
# ran through one buffer at the channel crossing and one BUFx2 that drove
# all of the west column's flags from 170 um away (run 22 trial F: -31.1 ps
# after global-route repair). Repeaters about 60 um apart, placed along the
# channels, keep each stage short.
proc reset_tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE"
        && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      lappend found {*}[reset_tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc build_reset_spine {} {
  global reset_spine reset_buffer
  set block [ord::get_db_block]

  # Take out the buffers that synthesis put on rst_n, so that every load
  # hangs on the pin's net
  set buffers [reset_tree_buffers [$block findNet rst_n]]
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  set net [$block findNet rst_n]
  set west {}
  set east {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lassign [$inst getLocation] x y
    if {$x < [[$block getDieArea] xMax] / 2} {
      lappend west $pin
    } else {
      lappend east $pin
    }
  }

  # Each branch is built from its far end, so that every buffer takes the
  # one after it as its only load
  set loads [dict create west $west east $east]
  set heads {}
  set created {}
  foreach branch {west east} {
    set pins [dict get $loads $branch]
    if {[llength $pins] == 0} {
      flow_fail "reset: no rst_n load in the $branch column"
    }
    foreach point [lreverse [dict get $reset_spine $branch]] {
      lassign $point name x y
      set inst [insert_buffer -buffer_cell $reset_buffer -net rst_n -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name ${name}_out]
      set inst [$block findInst [get_full_name $inst]]
      lappend created $inst
      set pins [get_pins [$inst getName]/A]
    }
    lappend heads {*}$pins
  }
  foreach point [lreverse [dict get $reset_spine trunk]] {
    lassign $point name x y
    set inst [insert_buffer -buffer_cell $reset_buffer -net rst_n -load_pins $heads \
      -location [list $x $y] -buffer_name $name -net_name ${name}_out]
    set inst [$block findInst [get_full_name $inst]]
    lappend created $inst
    set heads [get_pins [$inst getName]/A]
  }

  # Keep repair from rebuffering the spine. insert_buffer appends a number
  # to the names that it is given. global_connect passes over cells that
  # are dont_touch, so the supplies are joined first.
  global_connect
  foreach inst $created {
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
  puts "reset: spine of [llength $created] buffers, [llength $west] west and [llength $east] east loads"
}
