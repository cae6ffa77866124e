# ==========================================================================
# libraries.tcl  Liberty of one corner for the views and their checks
# ==========================================================================

# OpenSTA passes no clock edge through an ICG whose GCLK fall arc keeps its
# condition (ENA) + (!ENA * SE) once SE is held at 1, so every gated
# register goes untimed in a shift session that holds scan_en. Each SEQ
# library is therefore read from a copy in the scratch folder without that
# condition, which changes no timing while SE is free or held at 0.
proc read_corner_libraries {platform corner scratch} {
  source $platform/liberty_suppressions.tcl
  set lib_dir $platform/lib/NLDM
  file mkdir $scratch

  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }

    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set channel [open $lib_dir/$name]
    set text [read $channel]
    close $channel
    set freed [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
      $text {\1} text]
    if {!$freed} { error "$name: no ICG arc with the scan enable condition" }

    # Written under a name of its own and renamed, since two sessions can
    # make the same copy at once
    set copy $scratch/$name
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    read_liberty $copy
  }

  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_liberty $lib_dir/fakeregfile_32x46.lib
}
