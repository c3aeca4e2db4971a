# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl
# the line of the synthesis log that gives cells, registers, area and slack
SYNTHESIS_SUMMARY = FLOW-040

# PLACE AND ROUTE
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
export PNR_SETTINGS := tools/pnr_settings.tcl
export PNR_COMMANDS := tools/pnr_commands.tcl

# SIMULATION AND EQUIVALENCE
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config
