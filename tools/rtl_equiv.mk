# RELEASE EQUIVALENCE
# The RTL of the last release against this RTL, at the ports, in functional mode: scan_en and scan_mode
# held at 0. The reference is written from the release's RTL, taken from its commit, and the candidate is
# this RTL's synthesized netlist, whose stages guide the search. Needs the variables of tools/equiv.mk.
RTL_EQUIV_DIR ?= build/rtl_equiv
RTL_EQUIV_BASE ?= ba6219c                 # release 1.0
RTL_EQUIV_WALL := 3600                    # seconds, after which the run ends as no answer

.PHONY: rtl-equiv
rtl-equiv: $(RTL_EQUIV_DIR)/equiv.pass

# The release's sources, from git, since the checkout holds only this RTL.
$(RTL_EQUIV_DIR)/base/files.f: $(call stamps,tools/rtl_equiv.mk)
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(strip $(RTL_EQUIV_BASE)) rtl | tar -x -C $(@D)
	sed 's|^|$(@D)/|' $(@D)/rtl/files.f > $@

$(RTL_EQUIV_DIR)/base/ref.v: $(RTL_EQUIV_DIR)/base/files.f $(STAMPS)/tools.sha
	gatesyn ref --top ppu_top --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --findings $(@D)/findings.txt -o $@ $$(cat $<) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)
	@if grep -q '^stop' $(@D)/findings.txt; then grep '^stop' $(@D)/findings.txt; exit 1; fi

# eqcheck refuses a path through a symbolic link and inputs in its own folder, as in make equiv.
# Only exit 0 passes. Exit 2 (no answer) fails like a difference and is reported as such.
$(RTL_EQUIV_DIR)/equiv.pass: $(RTL_EQUIV_DIR)/base/ref.v build/synth/ppu_top.v \
        $(call stamps,tools/rtl_equiv.mk tools/rtl_equiv.yaml.in)
	@rm -f $@
	@rm -rf $(RTL_EQUIV_DIR)/run
	@mkdir -p $(RTL_EQUIV_DIR)/run/in
	cp $(RTL_EQUIV_DIR)/base/ref.v $(RTL_EQUIV_DIR)/base/ref.v.boxes $(RTL_EQUIV_DIR)/run/in/
	cp build/synth/ppu_top.v $(RTL_EQUIV_DIR)/run/in/net.v
	cp -r build/synth/stages $(RTL_EQUIV_DIR)/run/in/stages
	sed -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@WALL@|$(strip $(RTL_EQUIV_WALL))|" tools/rtl_equiv.yaml.in > $(RTL_EQUIV_DIR)/run/job.yaml
	(cd "$$(realpath $(RTL_EQUIV_DIR)/run)" && $(EQUIV) job.yaml > eqcheck.out 2>&1); \
	    status=$$?; grep -h -e 'Verdict' -e 'Found difference' $(RTL_EQUIV_DIR)/run/eqcheck.out || tail -5 $(RTL_EQUIV_DIR)/run/eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "Release equivalence: eqcheck exit $$status, see $(RTL_EQUIV_DIR)/run/eqcheck.log"; exit 1; fi
	@touch $@
