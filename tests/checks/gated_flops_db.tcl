source flow/settings.tcl

# DATABASE
# The cells are placed side by side in one row and the parasitics are
# estimated from that placement, so the report session finds both.
set build $::env(GATED_FLOPS_BUILD)
file mkdir $build/views
read_kit_lefs
read_kit_liberty [list typical]
read_verilog tests/checks/gated_flops.v
link_design gated_flops
initialize_floorplan -die_area {0 0 20 10} -core_area {1 1 19 9} -site $site_name
set x 2
foreach name {gate first second} {
  place_inst -name $name -location [list $x 1.08] -status PLACED
  set x [expr {$x + 4}]
}
set_kit_rc
estimate_parasitics -placement -spef_file $build/views/kigoma.spef
write_db $build/6_final.odb
puts "gated_flops: database and parasitics written to $build"
