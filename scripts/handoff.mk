# HAND-OFF DESCRIPTIONS
# Pin order, scan chains and memory test of the routed block, for the SoC's integration and test, and the
# spare cells for a metal-only change.
HANDOFF_DESCRIPTIONS := $(HANDOFF)/ppu_top.pins $(HANDOFF)/ppu_top.chains $(HANDOFF)/ppu_top.bist \
        $(HANDOFF)/ppu_top.spares

# The finish stage writes the DEF and the netlist beside its database, the stitch stage the chain order
# and the spare stage a DEF beside their own, so these rules only order them after their stages.
build/flow/final.def build/flow/final.v: build/flow/final.odb ;
build/flow/chains.txt: build/flow/4_2_stitch.odb ;
build/flow/4_1_spares.def: build/flow/4_1_spares.odb ;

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

# Every spare must stand where the insertion stage put it.
$(HANDOFF)/ppu_top.spares: $(call stamps,build/flow/final.def build/flow/4_1_spares.def scripts/spare_description.py \
        scripts/check_floorplan.py flow/settings.tcl)
	@mkdir -p $(HANDOFF)
	python3 scripts/spare_description.py build/flow/final.def --placed build/flow/4_1_spares.def --out $@
