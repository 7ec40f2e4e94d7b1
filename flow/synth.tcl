yosys -import
source flow/settings.tcl

set start [clock seconds]
set window_depth [expr {[info exists ::env(WINDOW_DEPTH)] ? $::env(WINDOW_DEPTH) : 20}]
set build [expr {[info exists ::env(SYNTH_BUILD)] ? $::env(SYNTH_BUILD) : "build/kigoma"}]
set work $build/objects/synth
file mkdir $work

# LIBRARIES
set cell_liberty [kit_liberty $setup_corner $vt_synthesis]
set flop_liberty [lsearch -inline -all $cell_liberty *_SEQ_*]
read_liberty -lib {*}$cell_liberty {*}$macro_liberty

# RTL
set sources [list rtl/kigoma_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
set blackboxes {}
foreach name $macro_names {
  lappend blackboxes --blackboxed-module $name
}
read_slang --top kigoma -G WINDOW_DEPTH=$window_depth {*}$blackboxes {*}$sources
hierarchy -check -top kigoma

# Flat synthesis would merge registers with equal inputs across units, such
# as the copies of the reset tree, and would trim equal bits off a register.
# Every register is split into single-bit flops, which stay marked keep until
# mapping is done.
techmap t:\$*dff*
setattr -set keep 1 t:\$_*DFF*

# GENERIC SYNTHESIS
synth -top kigoma -nofsm -noabc

# CLOCK GATING
# Registers that share an enable and have no synchronous reset get one ICG.
# Its test enable joins the register-file gates on scan_en.
select -set rtl_gates t:ICG*
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -min_net_size 4
yosys cd kigoma
foreach gate [tee -q -s result.string select -list t:ICG* @rtl_gates %d] {
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..

# FLOPS
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
set dont_use_arguments {}
foreach cell $dont_use_synthesis {
  lappend dont_use_arguments -dont_use $cell
}
dfflibmap -liberty {*}$flop_liberty {*}$dont_use_arguments
opt -purge

# LOGIC MAPPING
# abc sees neither wires nor clock-to-output and setup, so it is asked for
# about 700 ps of logic in the 1111 ps cycle. That leaves repair after
# placement a short list of paths.
set logic_target 700
set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints

set abc_arguments [list -D $logic_target -constr $work/abc.constr]
foreach lib $cell_liberty {
  lappend abc_arguments -liberty $lib
}
lappend abc_arguments {*}$dont_use_arguments

setundef -zero
abc {*}$abc_arguments

# NETLIST
setattr -unset keep
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
opt_clean -purge
check -assert -mapped

# REPORTS
set stat_arguments {}
foreach lib [concat $cell_liberty $macro_liberty] {
  lappend stat_arguments -liberty $lib
}
tee -q -o $work/stat.txt stat {*}$stat_arguments
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
set units [exec python3 scripts/count_cells.py $build/1_synth.v --liberty {*}$cell_liberty {*}$macro_liberty]

set stat [open $work/stat.txt]
set lines [split [read $stat] \n]
close $stat
set stat [open $build/1_synth.stat w]
puts $stat [join [lsearch -all -inline -not $lines "Found gzip magic*"] \n]
puts $stat "Cells by unit, WINDOW_DEPTH $window_depth\n$units\n"
puts $stat "Run time [expr {[clock seconds] - $start}] s"
close $stat
