# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
export PNR_SETTINGS := tools/pnr_settings.tcl

# SIMULATION AND EQUIVALENCE
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config
