# MUTANT EQUIVALENCE
# Survivors of the sign-off mutant draw, proved equal to the RTL at the ports of ppu_top. Needs the
# variables of tools/equiv.mk. scripts/mutant_source.py writes each mutant as a changed copy of one file.
MUTANT_DIR ?= build/mutant_equiv
MUTANT_AT_PINS ?= 3                     # eqcheck on the mutant's netlist, macros compared at their pins
MUTANT_WITH_MODEL ?= 10                 # Yosys on the RTL, with the model of the bank 1 macro and gate
MUTANT_WALL := 1800                     # seconds for eqcheck, after which the run ends as no answer
MUTANT_MODEL_WALL := 3600               # seconds for the Yosys proof

.PHONY: mutant-equiv
.PRECIOUS: $(MUTANT_DIR)/m%/src/files.f $(MUTANT_DIR)/m%/synth/ppu_top.v $(MUTANT_DIR)/m%/model/gate.il
mutant-equiv: $(foreach number,$(MUTANT_AT_PINS),$(MUTANT_DIR)/m$(number)/pins.pass) \
    $(foreach number,$(MUTANT_WITH_MODEL),$(MUTANT_DIR)/m$(number)/model.pass)

# SOURCES
$(MUTANT_DIR)/m%/src/files.f: $(call stamps,scripts/mutant_source.py rtl/files.f $(RTL_FILES))
	python3 scripts/mutant_source.py $* --out $(@D)

# AT THE MACRO PINS
# The reference is that of make equiv, with scan_out kept, since the mutant's netlist has no chains.
$(MUTANT_DIR)/ref/ref.v: $(call stamps,$(RTL_FILES) tools/mutant_equiv.mk) $(STAMPS)/rtl_files.sha $(STAMPS)/tools.sha
	@mkdir -p $(@D)
	gatesyn ref --top ppu_top --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)
	@if grep -q '^stop' $(@D)/findings.txt; then grep '^stop' $(@D)/findings.txt; exit 1; fi

# The RTL is synthesized here too, so that the flow's own netlist is left as it is.
$(MUTANT_DIR)/rtl/synth/ppu_top.v: $(call stamps,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl) \
        $(STAMPS)/rtl_files.sha $(STAMPS)/tools.sha
	@mkdir -p $(@D)
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/ppu_flow.sdc SYNTH_OUT=$(@D) \
	    $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; exit 1)
	@grep -h 'FLOW-040' $(@D)/synth.log

# A netlist equal to that of the RTL would carry no mutant, so it stops the run.
$(MUTANT_DIR)/m%/synth/ppu_top.v: $(MUTANT_DIR)/m%/src/files.f $(MUTANT_DIR)/rtl/synth/ppu_top.v \
        $(call stamps,$(FLOW_SDC) tools/synth.tcl) $(STAMPS)/tools.sha
	@mkdir -p $(@D)
	RTL_FILES="$$(cat $<)" SYNTH_SDC=constraints/ppu_flow.sdc SYNTH_OUT=$(@D) \
	    $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; exit 1)
	@grep -h 'FLOW-040' $(@D)/synth.log
	@if cmp -s $@ $(MUTANT_DIR)/rtl/synth/ppu_top.v; then echo "$@: the netlist of the RTL"; rm -f $@; exit 1; fi

# eqcheck refuses a path through a symbolic link and inputs in its own folder, as in make equiv.
$(MUTANT_DIR)/m%/pins.pass: $(MUTANT_DIR)/m%/synth/ppu_top.v $(MUTANT_DIR)/ref/ref.v \
        $(call stamps,tools/mutant_equiv.mk tools/mutant_pins.yaml.in)
	@rm -f $@
	@rm -rf $(@D)/pins
	@mkdir -p $(@D)/pins/in
	cp $(MUTANT_DIR)/ref/ref.v $(MUTANT_DIR)/ref/ref.v.boxes $(@D)/pins/in/
	cp $< $(@D)/pins/in/net.v
	cp -r $(<D)/stages $(@D)/pins/in/stages
	sed -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@WALL@|$(strip $(MUTANT_WALL))|" tools/mutant_pins.yaml.in > $(@D)/pins/job.yaml
	(cd "$$(realpath $(@D)/pins)" && $(EQUIV) job.yaml > eqcheck.out 2>&1); \
	    status=$$?; grep -h -e 'Verdict' -e 'Found difference' $(@D)/pins/eqcheck.out || tail -5 $(@D)/pins/eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "Mutant $*: eqcheck exit $$status, see $(@D)/pins/eqcheck.log"; exit 1; fi
	@touch $@

# WITH THE MACRO MODEL
# The model's fault injection reads plusargs, which neither Yosys front end takes, so a copy without it
# is built. The fault is off when no plusarg is given.
MUTANT_MODEL := $(MUTANT_DIR)/model/fakeram_256x64.v

$(MUTANT_MODEL): $(call stamps,rtl/models/fakeram_256x64.v tools/mutant_equiv.mk)
	@mkdir -p $(@D)
	sed -e '/^  initial begin$$/,/^  end$$/d' -e "s/^  assign fault_mask = .*/  assign fault_mask = 64'd0;/" \
	    rtl/models/fakeram_256x64.v > $@
	@if grep -q 'plusargs' $@ || ! grep -q "^  assign fault_mask = 64'd0;" $@; then \
	    echo "rtl/models/fakeram_256x64.v: the fault injection was not taken out"; rm -f $@; exit 1; fi

$(MUTANT_DIR)/model/gold.il: $(MUTANT_MODEL) $(call stamps,$(RTL_FILES) rtl/files.f tools/mutant_model.tcl)
	DESIGN_FILES=rtl/files.f DESIGN_MODEL=$(MUTANT_MODEL) DESIGN_NAME=gold DESIGN_OUT=$@ \
	    yosys -c tools/mutant_model.tcl > $(@D)/gold.log 2>&1 || (tail -20 $(@D)/gold.log; exit 1)

$(MUTANT_DIR)/m%/model/gate.il: $(MUTANT_DIR)/m%/src/files.f $(MUTANT_MODEL) $(call stamps,tools/mutant_model.tcl)
	@mkdir -p $(@D)
	DESIGN_FILES=$< DESIGN_MODEL=$(MUTANT_MODEL) DESIGN_NAME=gate DESIGN_OUT=$@ \
	    yosys -c tools/mutant_model.tcl > $(@D)/gate.log 2>&1 || (tail -20 $(@D)/gate.log; exit 1)

# Only exit 0 of equiv_status -assert passes. An unproved pair, a crash or the time limit fails.
$(MUTANT_DIR)/m%/model.pass: $(MUTANT_DIR)/m%/model/gate.il $(MUTANT_DIR)/model/gold.il \
        $(call stamps,tools/mutant_model.ys)
	@rm -f $@
	cp $(MUTANT_DIR)/model/gold.il $(MUTANT_DIR)/m$*/src/unpaired.txt $(<D)/
	(cd $(<D) && timeout $(strip $(MUTANT_MODEL_WALL)) yosys -q -s $(CURDIR)/tools/mutant_model.ys -l equiv.log \
	    > /dev/null 2> equiv.err); \
	    status=$$?; grep -h -e 'Of those cells' -e 'unproven .equiv cells in' $(<D)/equiv.log | tail -2; \
	    if [ $$status -ne 0 ]; then echo "Mutant $*: Yosys exit $$status, see $(<D)/equiv.log"; exit 1; fi
	@touch $@
