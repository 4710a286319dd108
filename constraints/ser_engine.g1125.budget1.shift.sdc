# Engine boundary budget in scan shift of the 1.125 GHz grade, revision 1
# The 1.0625 GHz grade's revision 2, unchanged: shift is not on the core
# clock's period, and revision 1 of the grade keeps that grade's latency window.
source [file join [file dirname [info script]] ser_engine.budget2.shift.sdc]
