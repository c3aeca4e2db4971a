# RESET CHECK
# Four-state and without timing checks, so that every unknown comes from the
# logic and none from a model's hold check.
RESET_XCHECK_SEED ?= 1
RESET_XCHECK_SIM = $(SIMULATE) -nospecify --timescale 1ns/1ps --seed $(RESET_XCHECK_SEED) --top reset_xcheck_tb

# IDLE GATE CHECK
# The kit's models run without their timing checks, because the SRAM's hold
# limits fail at every access of the zero-delay RTL.
GATING_SIM = $(SIMULATE) -nospecify --timescale 1ns/1ps --seed 1 --threads 1 --build-threads $(THREADS) --top tb_gating

# LANE RECIPROCAL
RECIP_SIM = $(SIMULATE) --timescale 1ns/1ps --seed 1 --threads 1 --build-threads $(THREADS) --top tb_lane_recip

# LANE SCALING
SCALE_SIM = $(SIMULATE) --timescale 1ns/1ps --seed 1 --threads 1 --build-threads $(THREADS) --top tb_lane_scale

# LANE COMBINING
COMBINE_SIM = $(SIMULATE) --timescale 1ns/1ps --seed 1 --threads 1 --build-threads $(THREADS) --top tb_lane_combine

# PILOT FETCH RESET
FETCH_SIM = $(SIMULATE) -nospecify --timescale 1ns/1ps --seed 1 --threads 1 --build-threads $(THREADS) --top tb_fetch_reset

# CONTROL UNIT
CONTROL_SIM = $(SIMULATE) -nospecify --timescale 1ns/1ps --seed 1 --threads 1 --build-threads $(THREADS) --top tb_control

# TOP-LEVEL TESTBENCH OUTSIDE SIGN-OFF
BENCH_SIM = $(SIMULATE) -nospecify --timescale 1ns/1ps --seed 1 --threads 1 --build-threads $(THREADS) --top nutria_demod_tb

# MUTANT PROBES
# Every register starts at zero, so that a flop without its reset is found by
# a check of the reset, not by the unknown that it would start with.
MUTANT_GATING_SIM = $(GATING_SIM) --x-initial 0
