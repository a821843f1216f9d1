include tools/power.mk

# POWER CHECKS
# The memory test IR drop and the macro power check read dumps of the RTL bench, made here with the
# period of the grade's design file. The kit's cell models cover the clock gate cells that the RTL
# instantiates. make signoff runs them once a grade, each with its own POWER_OUT, POWER_DESIGN and
# PPU_GRADE.
.PHONY: ir-mbist mbist-peak macro-power check-vt power-breakdown

POWER_OUT ?= build/power
POWER_DESIGN ?= design.json
POWER_DB ?= build/flow/final.odb
POWER_DEF ?= $(POWER_DB:.odb=.def)
SIGNOFF_POWER_TSV ?= build/signoff/ppu/power/instances.tsv
VT_DEF ?= build/flow/final.def
POWER_TIMEOUT := timeout 1800

# Supply in V at SS, and the limit in percent of it at 1.25 times the measured power.
POWER_SUPPLY := 0.63
POWER_SCALE := 1.25
POWER_IR_LIMIT_PCT := 3.0

POWER_BENCH_FILES := $(shell cat rtl/files.f) $(wildcard rtl/models/*.v) tb/ppu_tb.sv
POWER_BENCH_DATA := $(wildcard tests/cases/*.hex)
POWER_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(POWER_DESIGN)"))["clocks"][0]["period_ns"])')
POWER_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# A dump counts only if the bench's verdict is BENCH PASS. The RTL's cover count may print after it.
$(POWER_OUT)/bench/%.vcd: $(POWER_BENCH_FILES) $(POWER_BENCH_DATA)
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_BENCH_FILES) > $(@D)/$*.f
	$(POWER_TIMEOUT) $(call SIM_DUMP,$(@D)/$*.f,$(POWER_CELL_MODELS),ppu_tb,$@,+test=$* +period_ns=$(POWER_PERIOD_NS)) \
	    > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; rm -f $@; exit 1)
	@grep -E '^BENCH (PASS|FAIL)' $(@D)/$*.log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(@D)/$*.log \
	    || (tail -20 $(@D)/$*.log; rm -f $@; exit 1)

.PRECIOUS: $(POWER_OUT)/bench/%.vcd

ir-mbist: $(POWER_OUT)/bench/mbist.vcd views
	@test -f $(POWER_DB) || (echo "ir-mbist: no layout $(POWER_DB)"; exit 1)
	rm -rf $(POWER_OUT)/ir
	$(POWER_TIMEOUT) python3 scripts/ir_mbist.py activity --vcd $< --views build/views --out $(POWER_OUT)/ir
	python3 scripts/bump_sources.py $(POWER_DEF) --loc $(POWER_OUT)/ir --supply $(POWER_SUPPLY)
	POWER_DIR=$(POWER_OUT)/ir POWER_VIEWS=build/views POWER_SUPPLY=$(POWER_SUPPLY) POWER_DB=$(POWER_DB) \
	    POWER_SDC=constraints/ppu_mbist.sdc POWER_GRID=1 \
	    $(POWER_TIMEOUT) $(PNR) scripts/ir_mbist.tcl > $(POWER_OUT)/ir/grid.log 2>&1 \
	    || (tail -20 $(POWER_OUT)/ir/grid.log; exit 1)
	@grep -h -E '^Group' $(POWER_OUT)/ir/grid.log
	python3 scripts/ir_mbist.py judge --dir $(POWER_OUT)/ir --supply $(POWER_SUPPLY) --scale $(POWER_SCALE) \
	    --limit $(POWER_IR_LIMIT_PCT) > $(POWER_OUT)/ir/verdict.txt; status=$$?; cat $(POWER_OUT)/ir/verdict.txt; exit $$status

# Each memory test group at its peak, with the macro clocks as dumped, against the trial phase of the
# workload, on the same layout, views and corner.
mbist-peak: $(POWER_OUT)/bench/mbist.vcd $(POWER_OUT)/bench/workload.vcd views
	@test -f $(POWER_DB) || (echo "mbist-peak: no layout $(POWER_DB)"; exit 1)
	rm -rf $(POWER_OUT)/peak
	$(POWER_TIMEOUT) python3 scripts/ir_mbist.py activity --vcd $(POWER_OUT)/bench/mbist.vcd --views build/views \
	    --clocks dump --out $(POWER_OUT)/peak/mbist
	$(POWER_TIMEOUT) python3 scripts/ir_mbist.py window --vcd $(POWER_OUT)/bench/workload.vcd \
	    --log $(POWER_OUT)/bench/workload.log --views build/views --out $(POWER_OUT)/peak/func
	for mode in mbist func; do \
	    POWER_DIR=$(POWER_OUT)/peak/$$mode POWER_VIEWS=build/views POWER_SUPPLY=$(POWER_SUPPLY) POWER_DB=$(POWER_DB) \
	        POWER_SDC=constraints/ppu_$$mode.sdc POWER_GRID=0 \
	        $(POWER_TIMEOUT) $(PNR) scripts/ir_mbist.tcl > $(POWER_OUT)/peak/$$mode/power.log 2>&1 \
	        || { tail -20 $(POWER_OUT)/peak/$$mode/power.log; exit 1; }; \
	done
	python3 scripts/ir_mbist.py peak --func $(POWER_OUT)/peak/func --mbist $(POWER_OUT)/peak/mbist \
	    > $(POWER_OUT)/peak/verdict.txt; status=$$?; cat $(POWER_OUT)/peak/verdict.txt; exit $$status

macro-power: $(POWER_OUT)/bench/workload.vcd views
	$(POWER_TIMEOUT) python3 scripts/macro_power.py --tsv $(SIGNOFF_POWER_TSV) --vcd $< \
	    --log $(POWER_OUT)/bench/workload.log --views build/views

check-vt:
	python3 scripts/check_vt.py $(VT_DEF) --settings flow/settings.tcl

# The sign-off run's power by unit and kind, from its own layout, parasitics and activity. The same timer
# session then holds every register's data pins still, which parts the registers' clock pin power.
BREAKDOWN_SIGNOFF ?= build/signoff/ppu
BREAKDOWN_OUT = $(POWER_OUT)/breakdown
BREAKDOWN_INPUTS := power/instances.tsv power/ports.sdc activity/activity.tcl layout/final.def parasitics/TT.spef

power-breakdown:
	@for file in $(BREAKDOWN_INPUTS); do \
	    test -f $(BREAKDOWN_SIGNOFF)/$$file || { echo "power-breakdown: no $(BREAKDOWN_SIGNOFF)/$$file"; exit 1; }; \
	done
	rm -rf $(BREAKDOWN_OUT)
	@mkdir -p $(BREAKDOWN_OUT)
	BREAKDOWN_SIGNOFF=$(BREAKDOWN_SIGNOFF) BREAKDOWN_OUT=$(BREAKDOWN_OUT) \
	    $(POWER_TIMEOUT) $(PNR) scripts/power_breakdown.tcl > $(BREAKDOWN_OUT)/timer.log 2>&1 \
	    || (tail -20 $(BREAKDOWN_OUT)/timer.log; echo "power-breakdown: the timer session failed"; exit 1)
	python3 scripts/power_breakdown.py --signoff $(BREAKDOWN_SIGNOFF) --dir $(BREAKDOWN_OUT)
