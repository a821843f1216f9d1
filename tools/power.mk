# Simulation of the bench with a dump of the whole design, for the power checks. Arguments: file list,
# kit cell models (only their used modules are taken), top, dump, plusargs.
SIM_DUMP = $(SIM) -f $(1) -v $(2) --top $(3) --timescale 1ns/1ps --threads $(THREADS) -vcd $(4) $(5)
