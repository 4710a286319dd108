# Layout tool settings of the cluster's stages, read after the constraints
#
# The tool's repair also buffers nets that run into or over hardened blocks,
# and resets and block inputs that switching neighbours could flip, for sharper
# edges against crosstalk (RSZ-9970, RSZ-9972), which no slew, capacitance or
# fanout limit asks for. Its "noise cures" part, off here, is that buffering;
# limits are still repaired. The setting is kept in the database.
set_signoff_parts -noise_cures 0
