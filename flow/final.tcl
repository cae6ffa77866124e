# ==========================================================================
# final.tcl  Fill, final database, DEF, netlist and GDS
# ==========================================================================

source [file dirname [info script]]/load.tcl

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Plain fillers of each Vt, since the filler must match the implant of the
# gap it fills. Decap cells placed after routing can break the spacing to
# wires already on M1.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Database, DEF and netlist
# --------------------------------------------------------------------------

set output [file rootname $::env(VDU_OUTPUT)]
write_db $::env(VDU_OUTPUT)
write_def $output.def

# Taps and fillers have no signal pins and stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch $physical [$master getName]] >= 0} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $output.v
puts "final: netlist without [join $physical {, }]"

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# KLayout streams the DEF with the platform's layer map, which its
# technology file carries, and merges the cells' GDS. LEF paths in the
# technology file are absolute, or a DEF read from another folder loses
# its vias with only a warning. The macros have no GDS and stay empty boxes.
set utilities [file normalize $platform/../../util]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend lefs $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_32x46.lef

exec python3 $utilities/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt \
  --lef-files {*}$lefs \
  --reference-dir [file normalize $build]

# KLayout streams a routed chain as one path with one end extension, so a
# chain that ends in a short segment with its own extension is split first
# (def_paths.py); the GDS then holds every wire as the database does.
exec python3 [file dirname [info script]]/def_paths.py $output.def $output.stream.def >@ stdout

set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=[$block getName] \
  -rd in_def=[file normalize $output.stream.def] \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=[file normalize $output.gds] \
  -rd tech_file=[file normalize $build/klayout.lyt] \
  -rd layer_map= \
  -r $utilities/def2stream.py >@ stdout 2>@ stderr
