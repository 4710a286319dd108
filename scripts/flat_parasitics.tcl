# Netlist and parasitics of one level

# Stop on a missing input
foreach name {FLAT_DEF FLAT_NETLIST FLAT_SPEF} {
  if {![info exists ::env($name)]} {
    puts stderr "usage: FLAT_DEF=DEF FLAT_NETLIST=OUT.v FLAT_SPEF=OUT.spef \[FLAT_LEFS=BLOCK_LEFS\] openroad -exit flat_parasitics.tcl"
    exit 2
  }
}
set def $::env(FLAT_DEF)
set block_lefs [expr {[info exists ::env(FLAT_LEFS)] ? $::env(FLAT_LEFS) : ""}]
foreach file [list $def {*}$block_lefs] {
  if {![file exists $file]} {
    puts stderr "flat_parasitics: FAIL, $file is missing"
    exit 1
  }
}

# Read the cell views and the layout
# Only the wires are wanted, so the slow views serve for both corners.
set platform $::env(FLOW_HOME)/platforms/asap7
set vts {}
foreach level {ser_engine ser_cluster} {
  source flow/$level/settings[expr {[info exists ::env(SER_SETTINGS_SUFFIX)] ? $::env(SER_SETTINGS_SUFFIX) : ""}].tcl
  lappend vts {*}$settings(vt)
}
puts "flat_parasitics: reading $def"
set lib_dir $platform/lib/NLDM
foreach vt [lsort -unique $vts] {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [lsort -unique $vts] {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $block_lefs {
  read_lef $lef
}
read_def $def
write_verilog $::env(FLAT_NETLIST)

# Extract the routes, or estimate them from the placement
# A DEF without signal wires is only placed, so its nets get Steiner-tree
# estimates on the platform's layer averages instead.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "flat_parasitics: extracting routed wires"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLAT_SPEF)
} else {
  puts "flat_parasitics: no routed wires, estimating from the placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
}
puts "flat_parasitics: wrote $::env(FLAT_NETLIST) and $::env(FLAT_SPEF)"
