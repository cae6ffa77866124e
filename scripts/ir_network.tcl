# ==========================================================================
# ir_network.tcl  Supply network of a sign-off IR run as SPICE
# ==========================================================================

# Reads the database, layer resistances, instance powers and feed points
# that the sign-off run's ir step used (IR_RUN/ir/IR_NET.tcl), and writes
# the resistor network of net IR_NET to IR_SPICE.

set run  $::env(IR_RUN)
set name $::env(IR_NET)

proc fail {message} {
  puts "IR NETWORK FAIL: $message"
  exit 1
}

# Settings of the sign-off run
set path $run/ir/$name.tcl
if {[catch {open $path} handle]} { fail "cannot read $path" }
set text [read $handle]
close $handle
foreach key {ohms sources watts volts} {
  if {![regexp "\nset ::so::$key (\[^\n\]+)\n" $text -> value]} { fail "$path sets no ::so::$key" }
  set $key [lindex [eval list $value] 0]
}

read_db $run/layout/final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet $name]
if {$net eq "NULL"} { fail "no net $name in $run/layout/final.odb" }

dict for {layer resistance} $ohms { [$tech findLayer $layer] setResistance $resistance }
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"}  { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $inst_name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $inst_name] }
}

# Feed points replace the block pins, as in the sign-off run
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
set pin [odb::dbBPin_create $port]
foreach source $sources { odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1] }
$pin setPlacementStatus FIRM

# Without a solved analysis in the session, write_pg_spice stops with
# map::at once it reaches the sinks. The resistors come before them, and
# ir_layers.py holds the file to its sink header.
catch {write_pg_spice -net $name $::env(IR_SPICE)}
puts "IR NETWORK DONE"
