# NETLIST SIMULATION
# Gate-level runs in four states from X, with the cells' timing paths and checks off.
NETSIM_FLAGS := -nospecify --threads $(THREADS) --build-threads $(THREADS)

# $(1) file list, $(2) top module
NETSIM_SIM = $(SIM) $(NETSIM_FLAGS) -f $(1) --top $(2)
