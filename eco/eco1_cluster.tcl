# Metal-only ECO 1 at the cluster: the cluster's own database is release 1.0's
# Release 1.0's finished cluster is read and written out again as the DEF that
# the ECO'd stream merges the ECO'd engine GDS into. Nothing is changed; the
# sign-off's frozen check compares this DEF with release 1.0's.
# Inputs: FLOW_* as for a layout stage; ECO_OUT the folder for the DEF.
source [file join [file dirname [info script]] .. flow common.tcl]
set out $::env(ECO_OUT)
file mkdir $out
read_db $build/11_finish.odb
write_def $out/ser_cluster.def
puts "eco1: wrote $out/ser_cluster.def from release 1.0's cluster database, unchanged"
