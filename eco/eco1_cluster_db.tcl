# The ECO'd cluster's database for the sign-off
# The cluster's DEF of ECO 1 (eco/eco1_cluster.tcl) is read with the kit's
# LEFs and the engine's abstract and written as a database in OpenROAD's
# format, which the sign-off reads and compares with release 1.0's final DEF.
# Inputs: ECO_DEF, ECO_ENGINE_LEF, ECO_ODB.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(ECO_ENGINE_LEF)
read_def $::env(ECO_DEF)
write_db $::env(ECO_ODB)
puts "eco1: wrote $::env(ECO_ODB) from $::env(ECO_DEF)"
