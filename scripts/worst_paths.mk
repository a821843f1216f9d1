# TIMING MARGIN
# The worst setup and hold paths of the routed layout on the sign-off run's parasitics, one timer session
# a mode and corner, held against that run's own figures and sorted into classes.
.PHONY: margin

MARGIN_DB ?= build/flow/final.odb
MARGIN_SPEF ?= build/signoff/ppu/parasitics
MARGIN_SIGNOFF ?= build/signoff/ppu
MARGIN_OUT := build/margin
MARGIN_MODES := func capture shift mbist
MARGIN_CORNERS := SS TT FF
MARGIN_PATHS := 40                      # worst endpoints a path group
MARGIN_TOLERANCE_PS := 6.0              # against the sign-off run's worst slack
MARGIN_TIMEOUT := 900                   # seconds a session

margin: views
	@test -f $(MARGIN_DB) || (echo "margin: no layout $(MARGIN_DB)"; exit 1)
	@for corner in $(MARGIN_CORNERS); do \
	    test -f $(MARGIN_SPEF)/$$corner.spef || { echo "margin: no parasitics $(MARGIN_SPEF)/$$corner.spef"; exit 1; }; \
	done
	rm -rf $(MARGIN_OUT)
	@mkdir -p $(MARGIN_OUT)
	@for mode in $(MARGIN_MODES); do for corner in $(MARGIN_CORNERS); do \
	    session=$(MARGIN_OUT)/$${mode}_$$corner; start=$$(date +%s); \
	    MARGIN_MODE=$$mode MARGIN_CORNER=$$corner MARGIN_OUT=$$session MARGIN_PATHS=$(strip $(MARGIN_PATHS)) \
	    MARGIN_DB=$(MARGIN_DB) MARGIN_SPEF=$(MARGIN_SPEF) MARGIN_VIEWS=build/views \
	        timeout $(strip $(MARGIN_TIMEOUT)) $(PNR) scripts/worst_paths.tcl > $$session.log 2>&1; \
	    status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 124 ]; then echo "margin: $$mode $$corner timed out after $(strip $(MARGIN_TIMEOUT)) s"; exit 1; fi; \
	    if [ $$status -ne 0 ] || ! grep -q '^Worst paths:' $$session.log; then \
	        tail -20 $$session.log; echo "margin: $$mode $$corner failed with exit $$status"; exit 1; \
	    fi; \
	    echo "margin: $$mode $$corner timed in $$seconds s"; \
	done; done
	python3 scripts/worst_paths.py --dir $(MARGIN_OUT) --signoff $(MARGIN_SIGNOFF) \
	    --modes $(MARGIN_MODES) --corners $(MARGIN_CORNERS) --tolerance $(strip $(MARGIN_TOLERANCE_PS))
