# HAND-OFF DESCRIPTIONS
# Pin order, scan chains and memory test of the routed block, for the SoC's integration and test.
HANDOFF_DESCRIPTIONS := $(HANDOFF)/ppu_top.pins $(HANDOFF)/ppu_top.chains $(HANDOFF)/ppu_top.bist

# The finish stage writes the DEF and the netlist beside its database, and the stitch stage the chain
# order beside its own, so these rules only order them after their stages.
build/flow/final.def build/flow/final.v: build/flow/final.odb ;
build/flow/chains.txt: build/flow/4_2_stitch.odb ;

$(HANDOFF)/ppu_top.pins $(HANDOFF)/ppu_top_pins.csv &: $(call stamps,build/flow/final.def scripts/pin_order.py \
        scripts/check_floorplan.py flow/settings.tcl doc/interface.rst)
	@mkdir -p $(HANDOFF)
	python3 scripts/pin_order.py build/flow/final.def --out $(HANDOFF)/ppu_top.pins --csv $(HANDOFF)/ppu_top_pins.csv

$(HANDOFF)/ppu_top.chains: $(call stamps,build/flow/final.v build/flow/chains.txt scripts/chain_description.py \
        scripts/netlist_sim.py)
	@mkdir -p $(HANDOFF)
	python3 scripts/chain_description.py build/flow/final.v build/flow/chains.txt --out $@

$(HANDOFF)/ppu_top.bist: $(call stamps,build/flow/final.v scripts/bist_description.py scripts/pin_order.py \
        $(RTL_FILES) doc/interface.rst doc/plan.rst)
	@mkdir -p $(HANDOFF)
	python3 scripts/bist_description.py build/flow/final.v --out $@
