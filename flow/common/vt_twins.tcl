# THRESHOLD TWINS
# A cell moves one step up in threshold (SLVT to LVT, LVT to RVT) only to a
# master of the same size and pin shapes, so that the routed wires still
# land on its pins.
proc vt_same_footprint {from to} {
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    return 0
  }
  foreach mterm [$from getMTerms] {
    set other [$to findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} {
        return 0
      }
    }
  }
  return [expr {[llength [$from getMTerms]] == [llength [$to getMTerms]]}]
}

# Returns a dict from each master to its slower twin.
proc vt_twins {} {
  set db [ord::get_db]
  set twins [dict create]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavor]} {
        continue
      }
      set twin [$db findMaster ${stem}[dict get {SL L L R} $flavor]]
      if {$twin ne "NULL" && [llength [get_lib_cells -quiet */[$twin getName]]] > 0 && [vt_same_footprint $master $twin]} {
        dict set twins $name [$twin getName]
      }
    }
  }
  return $twins
}

# Returns a dict from each master to its faster twin (RVT to LVT, LVT to
# SLVT).
proc vt_faster_twins {} {
  set faster [dict create]
  dict for {master twin} [vt_twins] {
    dict set faster $twin $master
  }
  return $faster
}
