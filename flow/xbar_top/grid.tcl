# Top level power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own cells, supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps leave out the first and the last pair of the 0.3 um grid
# (73 pairs from 5.7 to 394.5 um), so that no strap lies within 5 um of the
# west and east edges. The die is 74 pitches and 0.4 um wide: the pairs at
# 0.3 and 399.9 um put their M2 to M5 via stacks' M3 and M4 pads beside
# the ingress and egress pins (0.192 um deep on M4), and about 250 of the
# 386 violations after the 10th iteration of run 27's detailed route were
# those pins' access wires against these pads (a VSS pad at x 0.248 to
# 0.352 um). The other straps keep their places: at an offset of 2.7 um
# (run 28) the straps came within 0.024 um of 16 of the slices' M5 pins
# and the router left spacing violations beside each.
lassign $m5_straps m5_offset m5_pitch m5_width m5_spacing
set m5_count 0
for {set x [expr {$m5_offset + $m5_pitch}]} {$x + 1.5 * $m5_width + $m5_spacing <= $die_width - 5.0} \
    {set x [expr {$x + $m5_pitch}]} {
  incr m5_count
}
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [expr {$m5_offset + $m5_pitch}] -number_of_straps $m5_count
# One pair 2.7 um in from each of those edges instead, as far from the pins
# as run 28's first route had every pair (no violation at the edges): with
# no pair within 5.4 um, sign-off read 1.62% of drop (VDD) at the port
# buffer input10604 at x 0.297 um, whose rail reached a strap 5.4 um away
# (run 28, third route), against 1.5%.
set m5_pair [expr {1.5 * $m5_width + $m5_spacing}]
foreach offset [list 2.7 [expr {$die_width - 2.7 - $m5_pair + $m5_width / 2}]] {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Two M7 strap pairs in every gap between corridors, 6 and 22 um into it
set gap_start [expr {$corridor_offset + $corridor_width}]
foreach into {6.0 22.0} {
  set offset [expr {fmod($gap_start + $into, $corridor_pitch)}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch $corridor_pitch -offset $offset
}

# Over the queueing partition's middle, two VDD straps between two VSS
# straps. Sign-off draws a partition's whole current in at the centre of
# each of its supply pin shapes, and the queue's M6 straps run its full
# width, so about 70 mA of each net enters there. Run 18 read 5.97% with
# the nearest pair 8 um along M6. With one pair beside the middle (VDD on
# it, VSS 2.5 um off) run 29 read 1.52% (VDD) and 1.98% (VSS) there, of
# which about 10 mV was the VSS current's 2.5 um along M6 and 6 mV the VDD
# current's last 0.8 um of M7 into its feed point. Moving the pair or
# widening it alone left 1.54% to 1.76% on the routed run 29 database. The
# two VDD straps stand 0.112 um apart on either side of the middle: one
# VDD strap of 1.2 um there (run 30) broke the deck's widest M7 of 0.64 um.
set queue_box [[[ord::get_db_block] findInst u_queue] getBBox]
set queue_middle [expr {([$queue_box xMin] + [$queue_box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
add_pdn_stripe -grid core -layer M7 -nets VDD -width 0.544 -spacing 0.112 -pitch 0.656 \
  -offset [expr {$queue_middle - 0.328}] -number_of_straps 2
add_pdn_stripe -grid core -layer M7 -nets VSS -width 0.544 -pitch 2.4 \
  -offset [expr {$queue_middle - 1.2}] -number_of_straps 2

# V6 cuts at the default pitch break the 45 nm spacing rule
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Partitions' M6 supply pins join the M7 straps above them. A halo of 0.5
# um above and below the partitions only: the core's M5 straps ended 0.107
# um short of the partitions' south and north edges, where the slices' and
# the queue's M5 pins sit, and the router's wires to the pins within 0.1 um
# of a strap ran beside its end (run 28: 31 of the 65 violations after the
# 30th iteration). With the halo a strap ends 0.5 um short, and a wire can
# reach the pin across that gap. The rows stop 1 um from the partitions
# (the taps' halo), so every strap still crosses the last row; with a halo
# of 1 um it did not, and sign-off read 34.6% of drop there (run 16).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions \
  -halo {0 0.5 0 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

