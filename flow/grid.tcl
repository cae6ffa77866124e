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

# Mesh of the widest M8 and M9 straps at their closest spacing (2 um wide,
# at least 1 um apart), a third of each layer for each rail. The M9 pitch
# of 6.25 um divides the 50 um bump pitch, and the VDD straps lie at
# 3.375 + 6.25 k um and the VSS straps at 6.5 + 6.25 k um of the die, so
# every 16 um bump pad of the bump map covers three straps of its own rail.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.215 \
  -starts_with POWER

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

# Every macro has its own stack from its M4 pins to the mesh: M5 straps
# across the pins, M6 straps across those, and two M7 strap pairs over the
# macro that meet the core's M8. No macro current then runs sideways
# through M6 to a distant M7 strap.
define_pdn_grid -name queue_macros -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid queue_macros -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid queue_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.6
add_pdn_stripe -grid queue_macros -layer M7 -width 0.544 -spacing 0.544 -pitch 4.0  -offset 1.0

define_pdn_grid -name history_macros -voltage_domains CORE -macro \
  -cells {fakeregfile_32x46} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid history_macros -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid history_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.6
add_pdn_stripe -grid history_macros -layer M7 -width 0.544 -spacing 0.544 -pitch 3.0  -offset 0.8

foreach grid {queue_macros history_macros} {
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch {0.078 0.078}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(VDU_OUTPUT)
