# ==========================================================================
# check.tcl  Router markers beside the tie nets, cluster by cluster
# ==========================================================================

source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/../eco1/common.tcl

set reports $build/reports
set round   $::env(ECO_ROUND)
set ours    [read_names $::env(ECO_NETS)]

# The router does not check corner spacing against held wires (ECO 1's
# routing rounds), so its own check runs on the database read afresh over
# each cluster's tie wires and 2 um around them. The clusters lie far
# apart, so one box a cluster keeps the check to a small share of the die.
set areas {}
set path  [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
dict for {name flag} $ours {
  regexp {^(spare_c\d+)_} $name -> cluster
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} { error "spares: $name has no wire" }
  set itr [odb::new_dbWirePathItr]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      dict lappend areas $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  odb::delete_dbWirePathItr $itr
}

set margin [expr {2 * $dbu}]
set markers {}
dict for {cluster coordinates} $areas {
  set xs {}
  set ys {}
  foreach {x0 y0 x1 y1} $coordinates {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  set report $reports/r12_check_${round}_$cluster.rpt
  drt::check_drc -box $area -output_file $report -marker_name $cluster

  # Each marker is its type, sources and box.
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
}

set channel [open $::env(ECO_MARKERS) w]
foreach marker $markers {
  puts $channel $marker
  puts "spares:   $marker"
}
close $channel
puts "spares: check after round $round, [llength $markers] markers on the tie nets in [dict size $areas] clusters"
