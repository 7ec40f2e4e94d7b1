# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 joins the M6 straps to the M8 mesh. With each rail every 20 um
# (route_d20) the M6 straps carried the register files' current up to 10 um
# sideways, and the drop at the macros was 3.85% on VDD and 4.11% on VSS
# (limit 3%); each rail now comes every 10 um, VDD and VSS alternating every
# 5 um, which takes about 11% of M7 (signals used 2 to 6% of it).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 4.728

# BUMP MESH
# The M8 and M9 straps lie under the assumed bump pads: each rail on a 40 um
# pitch, VDD pads centred at (10 + 40i, 10 + 40j) um from the die origin and
# VSS pads 20 um further in both axes, with three straps under every 16 um
# pad. Strap offsets count to the strap's centre.
set bump_pitch 40.0
set bump_origin 10.0
set strap_width 1.6
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {([$core xMin] - [$die xMin]) / double($dbu)}]
set core_y [expr {([$core yMin] - [$die yMin]) / double($dbu)}]

foreach {net shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  foreach strap {-5.6 0.0 5.6} {
    set x [expr {fmod($bump_origin + $shift + $strap - $core_x + $bump_pitch, $bump_pitch)}]
    set y [expr {fmod($bump_origin + $shift + $strap - $core_y + $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch $bump_pitch -offset $x
    add_pdn_stripe -grid core -layer M8 -nets $net -width $strap_width -pitch $bump_pitch -offset $y
  }
}

# CORE VIAS
# The kit's DRC deck wants 45 nm between V6 cuts and between V7 cuts, where
# the grid generator would leave 34 nm, so the cut pitches are given. V8 gets
# 114 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# M5 straps cross each register file and land on its M4 supply stripes. They
# keep at least 1.4 um clear of the pin edge so that pin access on M4 stays
# open. M7 straps over each register file take its current from the M6
# straps straight up to the M8 mesh.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 1.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.896 -pitch 2.88 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen
