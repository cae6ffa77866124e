# ==========================================================================
# grid.tcl  Power grid from the rails to the M8 and M9 mesh
# ==========================================================================

source [file dirname [info script]]/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Rails, then straps that alternate in direction from M5 up
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 3.0

# Mesh. M9 VDD straps stand 25 um apart, so the bumps, 50 um apart for each
# rail, land on every second strap.
set mesh_pitch 25.0
set mesh_width 1.6
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset 10.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width -pitch $mesh_pitch -offset 6.0

# The macro rows draw about three times the block's average, so M8 gets an
# extra strap pair midway between the regular ones over each row.
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set row_height  [expr {[[$db findMaster fakeregfile_64x64] getHeight] / double($dbu)}]
foreach {band_y0 band_y1} [list 0.0 $row_height [expr {$core_height - $row_height}] $core_height] {
  for {set y [expr {10.0 - $mesh_pitch / 2}]} {$y < $core_height} {set y [expr {$y + $mesh_pitch}]} {
    if {$y < $band_y0 - 1.0 || $y + 3 * $mesh_width > $band_y1 + 1.0} continue
    add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width \
      -pitch $mesh_pitch -offset $y -number_of_straps 1
  }
}

# Vias. The default arrays from M6 up break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------

# M5 straps across each macro join its M4 power pins to the core's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_32x46} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(VDU_OUTPUT)
