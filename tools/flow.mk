SYNTH = gatesyn tools/synth.tcl
# Synthesis with the units kept apart, for their cell counts only.
SYNTH_UNITS = gatesyn tools/synth_units.tcl
PNR   = laypnr -no_init -no_splash -exit
SIM   = poppy sim
EQUIV = python3 tools/equiv.py

# The router's tree builder trades skew for slack unless it is bounded, which
# would clock the memories 0.7 ns ahead of the registers.
CTS_ARGS = -max_skew 0.2
