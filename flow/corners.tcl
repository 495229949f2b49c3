# Kit views by corner

# Unpack the Liberty of every corner that timing repair and the reports use.
# The macros have only a typical view, which serves at each corner with the
# SDC's wider derate.
set repair_corners {SS FF}
set corner_liberty_files {}
foreach repair_corner {SS FF TT} {
  set files {}
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # Take the issue that the platform's own corner lists name, where a
      # later one lies beside it
      set source [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${repair_corner}_nldm_*.lib*]] 0]
      if {![string match *.gz $source]} {
        lappend files $source
        continue
      }
      set target $build_dir/lib/[file rootname [file tail $source]]
      if {![file exists $target]} {
        exec gunzip -c $source > $target.part
        file rename -force $target.part $target
      }
      lappend files $target
    }
  }
  dict set corner_liberty_files $repair_corner [concat $files $macro_liberty_files]
}

# Load the corners into one timing session
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty [dict get $::corner_liberty_files $corner] {
      read_liberty -corner $corner $liberty
    }
  }
}
