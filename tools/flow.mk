SYNTH = gatesyn tools/synth.tcl
PNR   = laypnr -no_init -no_splash -exit
SIM   = poppy sim
EQUIV = python3 tools/equiv.py
