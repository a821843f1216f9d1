# NETLIST SIMULATION
# Scan shift, four-state reset and memory test on a stitched netlist of the layout.
include tools/netlist_sim.mk

NETLIST ?= build/flow/final.v
CHAINS ?= build/flow/chains.txt
NETSIM_DIR ?= build/netsim
NETSIM_TIMEOUT ?= 1800                  # seconds a run
NETSIM_BIST_ARGS ?=                     # plusargs, such as a fault in the reliability bank models
NETSIM_PERIOD ?= 0.7143                 # ns, the core clock of the four-state reset and the memory test

NETSIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_MODELS := $(shell cat rtl/models.f)
NETSIM_MACROS := $(basename $(notdir $(NETSIM_MODELS)))

.PHONY: netsim netsim-scan netsim-reset netsim-bist
netsim: netsim-scan netsim-reset netsim-bist

# INPUTS
# The record of the inputs changes with their content and with their paths, so that pointing NETLIST at
# another file rebuilds the models and the expectations even when that file is older.
$(NETSIM_DIR)/inputs.sha: $(NETLIST) $(CHAINS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(NETLIST) $(CHAINS) scripts/netlist_sim.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Cell models for every threshold voltage, renamed from the kit's RVT models at run time.
$(NETSIM_DIR)/cells.v: $(NETSIM_DIR)/inputs.sha
	python3 scripts/netlist_sim.py models $(NETLIST) --kit $(NETSIM_KIT) \
	    $(addprefix --macro ,$(NETSIM_MACROS)) --out $@

$(NETSIM_DIR)/chains.expect: $(NETSIM_DIR)/inputs.sha
	python3 scripts/netlist_sim.py chains $(NETLIST) $(CHAINS) --out $@ > $(NETSIM_DIR)/chains.log \
	    || (cat $(NETSIM_DIR)/chains.log; exit 1)
	@tail -1 $(NETSIM_DIR)/chains.log

# RUNS
# $(1) bench, $(2) log name, $(3) plusargs and options, $(4) the bench's closing line on a pass.
# A run passes only with exit 0 and that line in its log, so a crash, a time-out or a bench that
# stopped early fails.
define netsim_run
	@printf '%s\n' $(NETSIM_DIR)/cells.v $(NETSIM_MODELS) $(NETLIST) tb/$(1).sv > $(NETSIM_DIR)/$(1).f
	@start=$$(date +%s); \
	timeout $(strip $(NETSIM_TIMEOUT)) $(call NETSIM_SIM,$(NETSIM_DIR)/$(1).f,$(1)) $(3) > $(NETSIM_DIR)/$(2).log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$(2): time-out after $(strip $(NETSIM_TIMEOUT)) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -qx '$(4)' $(NETSIM_DIR)/$(2).log; then \
	    grep -v '^ *Time:' $(NETSIM_DIR)/$(2).log | tail -40; \
	    echo "$(2): failed with exit $$status in $$seconds s, see $(NETSIM_DIR)/$(2).log"; exit 1; \
	fi; \
	echo "$(2): passed in $$seconds s on $(NETLIST)"
endef

netsim-scan: $(NETSIM_DIR)/cells.v $(NETSIM_DIR)/chains.expect
	$(call netsim_run,scan_shift_tb,scan,+chain_expect=$(NETSIM_DIR)/chains.expect,SCAN PASS)
	@sed -n '/^chain  length/,/^captured bits/p' $(NETSIM_DIR)/scan.log

netsim-reset: $(NETSIM_DIR)/cells.v
	$(call netsim_run,reset_x_tb,reset_core,+reset=core +period_ns=$(NETSIM_PERIOD),RESET PASS)
	@sed -n '/^output/,/^RESET/p' $(NETSIM_DIR)/reset_core.log
	$(call netsim_run,reset_x_tb,reset_all,+reset=all +period_ns=$(NETSIM_PERIOD),RESET PASS)
	@sed -n '/^output/,/^RESET/p' $(NETSIM_DIR)/reset_all.log

netsim-bist: $(NETSIM_DIR)/cells.v
	$(call netsim_run,bist_net_tb,bist,+period_ns=$(NETSIM_PERIOD) $(NETSIM_BIST_ARGS),BIST PASS)
	@grep -E '^(FIGURE|MBIST_STATUS)' $(NETSIM_DIR)/bist.log
