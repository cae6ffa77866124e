# ==========================================================================
# taps.tcl  Row cuts and well taps
# ==========================================================================

source [file dirname [info script]]/load.tcl

# tapcell cuts the rows around each macro, 2 um clear, before it places the
# taps, so short rows beside a macro get their own. The rows at the keep-out
# were cut with it.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $::env(VDU_OUTPUT)
