# Level synthesis

yosys -import
set root [file normalize [file join [file dirname [info script]] .. ..]]
set top $::env(TOP)
set out $::env(OUT)
set out_dir [file dirname $out]
file mkdir $out_dir
puts "synth: $top into $out"

# Take sources and macros from the design description
set description [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
print(" ".join(design["macros"]))
} [file join $root design.json]]
lassign [split $description \n] files macros
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set files $::env(RTL_FILES)
}
set package rtl/xbar_pkg.sv
set files [concat [list $package] [lsearch -all -inline -exact -not $files $package]]
set files [lmap file $files { file join $root $file }]

# Unpack the SS libraries
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_dir [file join $out_dir lib]
file mkdir $lib_dir
foreach vt {LVT RVT} {
  set libs($vt) [list $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
  foreach name [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
    set lib [file join $lib_dir asap7sc7p5t_$name.lib]
    exec gzip -dc $nldm/asap7sc7p5t_$name.lib.gz > $lib
    lappend libs($vt) $lib
  }
}

# Read kit cells and macros as black boxes
foreach lib [concat $libs(LVT) $libs(RVT)] {
  read_liberty -lib $lib
}
# Leave out the partitions among the design's macros, which are read from their RTL as black boxes
set macros [lsearch -all -inline -not -regexp $macros {^xbar_(slice|queue)$}]
foreach macro $macros {
  read_liberty -lib $nldm/$macro.lib
}

# Read the RTL, partitions as black boxes at the top. Assertions are dropped on reading, because read_slang cannot lower concurrent ones.
set slang_args [list --top $top --ignore-assertions]
set partitions {}
if {$top eq "xbar_top"} {
  set partitions {xbar_slice xbar_queue}
  foreach partition $partitions {
    lappend slang_args --blackboxed-module $partition
  }
}
puts "synth: reading [llength $files] files"
read_slang {*}$slang_args {*}$files
hierarchy -check -top $top

# Unset the genvars that read_slang hands to black-boxed instances as parameters, because the netlist would not read back
if {[llength $partitions]} {
  set partition_cells [lmap partition $partitions { string cat t: $partition }]
  set dump [file join $out_dir partitions.il]
  tee -q -o $dump dump {*}$partition_cells
  set channel [open $dump]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} [read $channel]] {
    lappend names $name
  }
  close $channel
  foreach name [lsort -unique $names] {
    setparam -unset $name {*}$partition_cells
  }
}

# Drop any formal cells left
chformal -remove

# Generic synthesis, flat below the level, which also sweeps the logic that only assertions read
synth -top $top -flatten -noabc
opt_clean -purge

# Name flops after their outputs
splitnets
yosys rename -wire t:*DFF*

# Map flops to DFFHQN, which has a scan twin
dfflibmap -liberty [lindex $libs(LVT) 0] -dont_use *DFFHQx4* -dont_use *DFFHQNx3* -dont_use *ASRHQN*
opt -purge
setundef -zero

# Map logic to LVT only, so that SLVT enters through repair where slack needs it and stays under its 35% share.
# ORFS's abc_speed script met the period on the queueing partition before placement, where ABC's default script missed it by 190 ps, for 5% more cells.
set constraints [file join $out_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_args [lmap lib [lrange $libs(LVT) 1 end] { list -liberty $lib }]
abc {*}[join $liberty_args] -constr $constraints -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge

# Tie constants, each port bit to a tie cell of its own, and buffer feedthroughs
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# Write the netlist and its cell counts
set stat_libs [concat $libs(LVT) $libs(RVT) [lmap macro $macros { string cat $nldm/ $macro .lib }]]
set stat_args [lmap lib $stat_libs { list -liberty $lib }]
tee -q -o [file join $out_dir synth_stat.txt] stat {*}[join $stat_args]
write_verilog -noattr -noexpr -nohex -nodec $out
puts "synth: wrote $out"
