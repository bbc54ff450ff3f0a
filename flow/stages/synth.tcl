yosys -import

set block $::env(BLOCK)
source flow/lib/platform.tcl
source flow/$block/setup.tcl
set out $build_root/$block
file mkdir $out

# cells and macros as black boxes
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty -lib $lib
}

# a hardened block is read for its ports alone
foreach file $rtl_files {
  if {[file rootname [file tail $file]] in $black_boxes} {
    read_verilog -lib $file
  } else {
    read_verilog -defer $file
  }
}
hierarchy -check -top $design

# the rtl files this level uses, for make
set used {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] \n] {
  regsub {^\$paramod\\} $module {} module
  lappend used [lindex [split [string trimleft $module \\] \\] 0]
}
set sources [lmap file $rtl_files {expr {[file rootname [file tail $file]] in [concat $used $black_boxes] ? $file : [continue]}}]
set handle [open $out/synth.d w]
puts $handle "$out/synth.v: $sources"
close $handle

# equal registers stay apart, so that every register of the rtl keeps its partner in the netlist
yosys proc
setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$aldff}
synth -top $design -flatten -noabc -run :fine
synth -top $design -noabc -run fine:check

# register names follow the rtl, for equivalence and path reports
yosys rename -wire t:*DFF*

# enable flops behind clock gates; the test enable is tied low here and joined to test_mode by the scan step
if {$clock_gate_min_flops > 0} {
  clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
}

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [flop_lib SS] {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.9"
close $handle
set lib_args {}
foreach lib [concat [cell_libs SS] $macro_libs] {
  lappend lib_args -liberty $lib
}
# no adder map: abc maps the carry chains with the rest of the logic
abc -D $logic_budget_ps {*}$lib_args {*}$dont_use_args -constr $constraints

# the rtl's kept wires only steer the mapping; kept after it, a constant one became a buffer on a
# tie cell (175 of them on one TIELOx1 at the top)
setattr -unset keep w:*

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge

tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
