# Netlist for the reset level check

yosys -import
set root [expr {[info exists ::env(RTL_ROOT)] ? $::env(RTL_ROOT) : "."}]
set netlist $::env(NETLIST)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read kit cells and macros as black boxes
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty -overwrite -lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_TT_nldm_*.lib*] end]
}
foreach master {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty -overwrite -lib $platform/lib/NLDM/$master.lib
}

# Read the RTL in the order of rtl/files.txt
set list [open $root/rtl/files.txt]
set sources {}
foreach file [split [read $list] "\n"] {
  if {$file ne ""} {
    lappend sources $root/$file
  }
}
close $list
puts "check: reading [llength $sources] RTL files under $root"

# Keep arrays as registers and leave the reset muxes in front of every flop,
# so that the check sees each register's own D
read_slang -D SYNTHESIS --no-implicit-memories --top ha_slice {*}$sources
hierarchy -check -top ha_slice
yosys proc
flatten
opt_clean
write_json $netlist
