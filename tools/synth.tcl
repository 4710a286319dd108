# Synthesis of one level

lassign $argv top out sdc threads
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out

set_thread_count $threads

# Read the SS libraries, SRAM last
# The ps unit comes from the first file, and the SRAM view is in ns.
foreach vt {LVT RVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Read the hardened blocks as cells
set blocks [expr {[info exists ::env(SYNTH_BLOCKS)] ? $::env(SYNTH_BLOCKS) : ""}]
if {[llength $blocks]} {
  read_liberty $::env(SYNTH_BLOCK_VIEWS)
}

# Read the wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
flow_source $platform/setRC.tcl

# Bar cells
# DFFHQx4 has no scan twin, so every register must map to DFFHQN for the swap
# to SDFH in the layout. Scan cells come only from that swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF*}

# Keep registers by name
# The RTL check and the equivalence check pair registers by name, so none may be
# joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set options {}
foreach block $blocks {
  lappend options -blackbox $block
}
read_rtl -top $top {*}$options $sources
link_design $top

# Keep the wrappers as written
# The clock gates stay even where always enabled, the synchronizers keep their
# two flops with nothing between them, and the reset synchronizers keep their
# test bypass as a gate of its own, so that the timer's case analysis on
# test_mode cuts the path from the reset pin.
# A module instance reads "module" as its ref_name, so the wrappers are found
# by their instance names, which all end in _gate or _sync.
set wrappers [get_cells -hierarchical -quiet -filter "is_hierarchical == 1" {*_gate *_sync}]
puts "wrapper instances kept as written: [llength $wrappers]"
if {![llength $wrappers]} {
  error "no clock gate or synchronizer wrapper found to keep"
}
set_dont_touch $wrappers

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
synthesize -stages $out/stages

# Write the results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -unconstrained -path_count 5 > $out/unconstrained.txt
