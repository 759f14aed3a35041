# Slew repair on a routed block, for the post-route repair
#
# The global-route stage repairs slews on the router's estimates, which
# leave out the coupling of neighbouring wires. On run 28's routed top the
# extraction read 23 pins over the slew limit at SS: two-pin nets of 150 to
# 240 um on M6 in the channels between the partitions (a BUFx3 driving 237
# um: 59 fF extracted against 42 fF estimated, 0.50 ns against 0.32 ns),
# partition inputs just over the 80 ps of their views, and a port net of
# 126 um on M3. This session reads the routed block on its extracted wires,
# buffers and sizes the nets over the limit, legalises only the new and
# resized cells, and routes only the nets that they touch.
#
# SLEW_DB: routed database, SLEW_SPEF: its extracted wires, SLEW_OUT: the
# repaired database (written only when a pin is over the limit).

source flow/lib/common.tcl
source flow/stages/eco_lib.tcl
read_timing_libraries {ss ff}
read_db $::env(SLEW_DB)
set_flow_derates
set_flow_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_constraints_on_spef $::env(SLEW_SPEF)

set over [sta::max_slew_violation_count]
if {$over == 0} {
  puts "eco_slew: 0 pins over the slew limit, no repair"
  exit
}
set block [ord::get_db_block]
lassign [note_layout $block] cells pin_counts

# New nets are estimated from their placement, the others keep their
# extracted wires, as in the timing repair
estimate_parasitics -placement
foreach corner $::timing_corners {
  read_spef -corner $corner $::env(SLEW_SPEF)
}
set_global_routing_layers
global_route -start_incremental
# The margin covers the coupling that the new nets' estimates leave out
set margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 20}]
repair_design -slew_margin $margin
legalise_changed $block $cells
set changed [changed_cells $block $cells]
set nets [unroute_changed $block $pin_counts $changed]
puts "eco_slew: $over pins over the slew limit, [llength $changed] cells changed, $nets nets to route again"
global_route -end_incremental -allow_congestion
restore_routing_layers
global_connect
# The router's first two iterations cover the whole die even when few nets
# lack wires (on the top about 25 minutes at 8 threads), so a level's cap
# on its iterations holds here too
set end_iter [expr {[info exists route_end_iter] ? $route_end_iter : 64}]
lassign [route_changed $block $changed $report_dir/eco_slew_drc.rpt eco_slew $end_iter] stopped added
set violations [expr {$stopped eq "" ? [detailed_route_num_drvs] : -1}]
write_db $::env(SLEW_OUT)
puts [format "eco_slew: result %d pins over, %d cells changed, %d nets routed again, %d violations" \
        $over [llength $changed] [expr {$nets + $added}] $violations]
