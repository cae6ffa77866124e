# ==========================================================================
# check.tcl  Router markers beside ECO 1's nets
# ==========================================================================

source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/common.tcl

set reports $build/reports
set round   $::env(ECO_ROUND)
set ours    [read_names $::env(ECO_NETS)]

# The router keeps its spacing to special wiring but does not check corner
# spacing against it, so a routed net can end within 0.02 um of a held
# wire's corner. The router's own check, run on the database read afresh,
# with every net as wiring, finds such markers over the area of the ECO's
# nets and 2 um around it. A marker that names none of the ECO's nets lies
# between wires of release 1.0 and is left alone.
set xs {}
set ys {}
set path  [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
dict for {name flag} $ours {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} { error "eco1: $name has no wire" }
  set itr [odb::new_dbWirePathItr]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  odb::delete_dbWirePathItr $itr
}
set margin [expr {2 * $dbu}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

set report $reports/eco1_check_$round.rpt
drt::check_drc -box $area -output_file $report -marker_name eco1

# The report lists each marker as its type, sources and box.
set markers {}
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set nets {}
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} { lappend nets $name }
    }
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    foreach name $nets {
      if {[dict exists $ours $name]} {
        lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets]
        break
      }
    }
  }
}
close $channel

set channel [open $::env(ECO_MARKERS) w]
foreach marker $markers {
  puts $channel $marker
  puts "eco1:   $marker"
}
close $channel
puts "eco1: check after round $round, [llength $markers] markers on the ECO's nets"
