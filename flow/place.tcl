source flow/settings.tcl
source flow/report.tcl

set build build/kigoma
set reports $build/reports/place
file mkdir $reports

# DESIGN
read_kit_liberty [list $setup_corner $hold_corner]
read_db $build/3_1_global.odb
set_kit_dont_use
read_flow_sdc
set_kit_rc
set_kit_padding

# PORT BUFFERS AND REPAIR
# Ports are buffered after the stitch, so that the scan ports get their
# buffers as well. Each buffer is placed at its pin. The fanout limit applies
# to this repair only: it makes scan_en and the reset copies into buffer trees
# rather than chains along their wires.
set start [clock seconds]
buffer_ports -buffer_cell $port_buffer_cell
estimate_parasitics -placement
set_max_fanout 32 [current_design]
repair_design
detailed_placement
puts "design repair took [expr {[clock seconds] - $start}] s"

# TIMING REPAIR
set start [clock seconds]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
puts "timing repair took [expr {[clock seconds] - $start}] s"

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/3_place.odb

# REPORTS
estimate_parasitics -placement
report_stage_timing $reports
write_layout_facts $reports/place.json place [dict create]

# CONGESTION ESTIMATE
# Global routing here only judges congestion. Its guides are not kept.
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# PICTURE
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/place.png
