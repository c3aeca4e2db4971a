# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

# SIMULATION AND EQUIVALENCE
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config
