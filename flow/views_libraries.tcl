# Liberty of one corner

# Return the cell and macro Liberty files of a corner, newest of each group
proc corner_libraries {platform corner} {
  set files {}
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]]
      lappend files [lindex $found end]
    }
  }
  foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}
