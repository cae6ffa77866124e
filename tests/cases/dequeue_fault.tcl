# ==========================================================================
# dequeue_fault.tcl  Extra register on one queue macro's read path
# ==========================================================================

# FAULT is raddr (a flop between the request register and raddr_in[2]) or
# rdata (a flop between rdata_out[5] and the row crossbar), on the low-half
# macro of bank 3.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

set macro [$block findInst u_back.u_bank3.u_lo.u_macro]
if {$macro eq "NULL"} { error "bank 3 low-half macro not found" }

switch $::env(FAULT) {
  raddr   { set pin {raddr_in[2]} }
  rdata   { set pin {rdata_out[5]} }
  default { error "unknown fault $::env(FAULT)" }
}
set macro_pin [$macro findITerm $pin]
set clock_pin [$macro findITerm rclk]
set old_net   [$macro_pin getNet]

set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] dequeue_fault_flop]
set new_net [odb::dbNet_create $block dequeue_fault_net]
$flop setLocation [[$macro getBBox] xMin] [[$macro getBBox] yMin]
$flop setPlacementStatus PLACED
[$flop findITerm CLK] connect [$clock_pin getNet]

# The flop takes the old net on one side and the macro pin on the other.
$macro_pin disconnect
$macro_pin connect $new_net
if {$::env(FAULT) eq "raddr"} {
  [$flop findITerm D]  connect $old_net
  [$flop findITerm QN] connect $new_net
} else {
  [$flop findITerm D]  connect $new_net
  [$flop findITerm QN] connect $old_net
}
puts "dequeue fault $::env(FAULT): [$flop getName] on [$macro getName]/$pin"

write_db $::env(FAULT_OUTPUT)
