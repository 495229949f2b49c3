# Kit views

# List the cell LEFs, one per flavour
set cell_lefs {}
foreach flavor $flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $flavor_tags $flavor]_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Unpack the slow-corner Liberty once, because ABC reads no compressed file
file mkdir $build_dir/lib
set liberty_files {}
foreach flavor $flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set source [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]
    if {![string match *.gz $source]} {
      lappend liberty_files $source
      continue
    }
    set target $build_dir/lib/[file rootname [file tail $source]]
    if {![file exists $target]} {
      exec gunzip -c $source > $target.part
      file rename -force $target.part $target
    }
    lappend liberty_files $target
  }
}

# Macros have a typical view only
set macro_liberty_files {}
foreach master $macro_masters {
  lappend macro_liberty_files $platform_dir/lib/NLDM/$master.lib
}
