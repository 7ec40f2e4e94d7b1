source flow/settings.tcl
source flow/report.tcl

set build build/kigoma
set reports $build/reports/final
file mkdir $reports

# DESIGN
read_kit_liberty [list $setup_corner $hold_corner]
read_db $build/5_2_repair.odb
set_kit_dont_use
set ::clock_tree_built 1
read_flow_sdc
set_kit_rc

# NET NAMES
# The tree trim and the spare ties named each new net after its cell, which
# a Verilog netlist can't hold. Every net that shares a name with an
# instance takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "renamed $renamed nets"

# FILL
# Decap cells first, then fillers, in each threshold voltage that the block
# uses: the filler placer fills each gap with the flavour of its neighbours,
# and stops (DPL-0050) where it has none of that flavour. Fill has pins only
# for the supplies, which the rails join by abutment.
set fill_cells {}
foreach vt [lsort -unique [concat $vt_main $vt_repair]] {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_[vt_cell_suffix $vt]
  }
}
filler_placement $fill_cells

# SUPPLY CONNECTIONS
# dont_touch blocks global_connect, which left the spare gates and their ties
# off the supply nets. They are released for the connection alone.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "connected supplies with [llength $held] dont_touch cells released"
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# REPORTS
write_layout_facts $reports/final.json final [dict create]
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/final.png
