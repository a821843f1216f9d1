# EQUIVALENCE
# The last netlist of the flow and the stage target that writes it. Both move together when the flow gains
# a stage. EQUIV_STAGE stays empty for a netlist with a rule of its own, such as build/synth/ppu_top.v.
EQUIV_NETLIST ?= build/flow/final.v
EQUIV_STAGE ?= build/flow/final.odb
EQUIV_DIR ?= build/equiv

# Stages of synthesize -stages, which guide the search.
EQUIV_HINTS ?= build/synth/stages

EQUIV_WALL := 1800                       # seconds, after which the run ends as no answer
EQUIV_PORTS := scan_out                  # chain outputs, tied low in the RTL and stitched in the layout
# Layout cells without a function or a Liberty view.
EQUIV_IGNORED := TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R

# LIBRARIES
# The same SS views as synthesis. The reference needs them for the ICG cells and the macros.
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS := fakeram_256x64 fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# YAML lists
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))

# sed arguments that drop a port from the header of a netlist and declare it as a wire
equiv_close := )
equiv_port_sed = -e '1,/$(equiv_close);/{s/,[[:space:]]*$(1)\b//;s/\b$(1)[[:space:]]*,[[:space:]]*//}' \
    -e 's/^\([[:space:]]*\)output\(.*[[:space:]]\)$(1);/\1wire\2$(1);/'

.PHONY: equiv
equiv: $(EQUIV_DIR)/equiv.pass

ifneq ($(strip $(EQUIV_STAGE)),)
$(EQUIV_NETLIST): $(EQUIV_STAGE)
endif

# eqcheck refuses a path through a symbolic link and inputs in its own folder. build/ can be a link,
# so the run goes in the real folder and every input lies in in/ below it.
$(EQUIV_DIR)/equiv.pass: $(call stamps,$(RTL_FILES) $(EQUIV_NETLIST) tools/equiv.mk tools/equiv.yaml.in) \
        $(STAMPS)/rtl_files.sha $(STAMPS)/tools.sha
	@rm -f $@ $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log
	@rm -rf $(EQUIV_DIR)/in
	@mkdir -p $(EQUIV_DIR)/in

# reference
	gatesyn ref --top ppu_top --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --remove-port ,$(EQUIV_PORTS)) --findings $(EQUIV_DIR)/in/findings.txt \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	@if grep -q '^stop' $(EQUIV_DIR)/in/findings.txt; then grep '^stop' $(EQUIV_DIR)/in/findings.txt; exit 1; fi
	@grep -E '^(x|z|undriven|latch|init|full_case|parallel_case|warning) ' $(EQUIV_DIR)/in/findings.txt || true

# hints
# The stages only guide the search. Stages of another run cost the proof, never its soundness.
	@test -f $(EQUIV_HINTS)/hints.lec || (echo "$(EQUIV_HINTS): no stages of synthesis, so no hints"; exit 1)
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages

# netlist copy without the chain outputs
	sed $(foreach port,$(EQUIV_PORTS),$(call equiv_port_sed,$(port))) $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@for port in $(strip $(EQUIV_PORTS)); do \
	    if sed -n '1,/);/p' $(EQUIV_DIR)/in/net.v | grep -qw "$$port" || grep -qE "^[[:space:]]*output.*[[:space:]]$$port;" $(EQUIV_DIR)/in/net.v; then \
	        echo "$(EQUIV_NETLIST): port $$port is still in the netlist copy"; exit 1; \
	    fi; \
	done

# job file
	sed -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|" \
	    -e "s|@IGNORED@|$(call equiv_list,$(EQUIV_IGNORED))|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(strip $(EQUIV_WALL))|" \
	    tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml

# proof
# Only exit 0 is a pass. Exit 2 (no answer, such as a spent wall budget) fails like a difference.
	(cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) job.yaml > eqcheck.out 2>&1); \
	    status=$$?; grep -h 'Verdict' $(EQUIV_DIR)/eqcheck.out || tail -5 $(EQUIV_DIR)/eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "Equivalence: failed with exit $$status, see $(EQUIV_DIR)/eqcheck.log"; exit 1; fi
	@touch $@
