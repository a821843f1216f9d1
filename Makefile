include tools/tools.mk

.DELETE_ON_ERROR:

.PHONY: all synth views footprint floorplan bumps place cts route congestion gds handoff check test bench-second ci-flow signoff clean FORCE
all: gds

# CONTENT STAMPS
# A stage depends on the stamps of its inputs. A stamp is rewritten only when the sha256 of its file
# changes, so a stage reruns on a change of content and never on a date alone.
STAMPS := build/stamps
stamps = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/tools.sha: FORCE
	@mkdir -p $(@D)
	@($(TOOL_VERSIONS)) 2>&1 | grep -v '^generated-by' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/rtl_files.sha: FORCE
	@mkdir -p $(@D)
	@echo $(RTL_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(STAMPS)/%.sha

# SYNTHESIS
# The file list of the RTL, in compilation order. The macro models are for simulation only.
RTL_FILES := $(shell cat rtl/files.f)
FLOW_SDC := constraints/ppu_flow.sdc constraints/ppu_clocks.tcl constraints/ppu_ports.tcl constraints/ppu_exceptions.tcl
MODES := func shift capture mbist

synth: build/synth/ppu_top.v

build/synth/ppu_top.v: $(call stamps,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl) $(STAMPS)/rtl_files.sha $(STAMPS)/tools.sha
	@mkdir -p build/synth
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/ppu_flow.sdc SYNTH_OUT=build/synth \
	    $(SYNTH) > build/synth/synth.log 2>&1 || (tail -40 build/synth/synth.log; exit 1)
	@grep -h 'FLOW-040' build/synth/synth.log

# MACRO VIEWS
# Run-time copies of the four macro Liberty views with the sheet's clock energy, read by the sign-off
# configuration. They are derived from the kit at build time and never committed.
VIEW_MACROS := fakeram_256x64 fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32
VIEWS := $(addprefix build/views/,$(addsuffix .lib,$(VIEW_MACROS)))

views: $(VIEWS)

$(VIEWS) &: $(call stamps,scripts/macro_views.py)
	python3 scripts/macro_views.py --out build/views > build/views.log
	@cat build/views.log

# FOOTPRINT
# The die and the pins of a released layout, which the floorplan keeps and make check holds the abstract to.
# It is committed, and rewritten only on purpose from that release's final DEF, for example
#   make footprint FOOTPRINT_DEF=<release build>/flow/final.def FOOTPRINT_FROM="release 1.0 (commit ba6219c)"
footprint:
	@test -n "$(FOOTPRINT_DEF)" -a -n "$(FOOTPRINT_FROM)" || (echo "footprint: give FOOTPRINT_DEF and FOOTPRINT_FROM"; exit 1)
	python3 scripts/footprint.py $(FOOTPRINT_DEF) --origin "$(FOOTPRINT_FROM)" --out flow/footprint.txt

# LAYOUT
# Each stage starts from the database that the stage before it saved, and saves its own as .odb and .def.
FLOW_COMMON := flow/setup.tcl flow/settings.tcl
LOGS := build/flow/logs
run_stage = @mkdir -p $(LOGS); $(PNR) $(1) > $(LOGS)/$(2).log 2>&1 || (tail -40 $(LOGS)/$(2).log; exit 1)

floorplan: build/flow/3_pdn.odb

build/flow/1_floorplan.odb: $(call stamps,build/synth/ppu_top.v flow/floorplan.tcl flow/footprint.txt $(FLOW_COMMON) $(FLOW_SDC)) $(STAMPS)/tools.sha
	$(call run_stage,flow/floorplan.tcl,1_floorplan)
	@grep -h '^Floorplan:' $(LOGS)/1_floorplan.log

build/flow/2_scan.odb: $(call stamps,build/flow/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)) $(STAMPS)/tools.sha
	$(call run_stage,flow/scan_swap.tcl,2_scan)
	@grep -h '^Scan swap:' $(LOGS)/2_scan.log

build/flow/3_pdn.odb: $(call stamps,build/flow/2_scan.odb flow/pdn.tcl $(FLOW_COMMON)) $(STAMPS)/tools.sha
	$(call run_stage,flow/pdn.tcl,3_pdn)

# BUMPS
# The feed points of the bump array on the M9 straps, which the sign-off configuration includes. The file
# is committed, and make check fails when the power grid no longer matches it.
bumps: build/flow/3_pdn.odb
	python3 scripts/bump_sources.py build/flow/3_pdn.def --toml signoff/ppu.bumps.toml

build/flow/4_1_global.odb: $(call stamps,build/flow/3_pdn.odb flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC)) $(STAMPS)/tools.sha
	$(call run_stage,flow/global_place.tcl,4_1_global)

# The spare cells stand locked on their grid from here on.
build/flow/4_1_spares.odb: $(call stamps,build/flow/4_1_global.odb flow/spares.tcl $(FLOW_COMMON)) $(STAMPS)/tools.sha
	$(call run_stage,flow/spares.tcl,4_1_spares)
	@grep -h '^Spare cells:' $(LOGS)/4_1_spares.log

build/flow/4_2_stitch.odb: $(call stamps,build/flow/4_1_spares.odb flow/scan_stitch.tcl $(FLOW_COMMON)) $(STAMPS)/tools.sha
	$(call run_stage,flow/scan_stitch.tcl,4_2_stitch)
	@grep -h '^Scan stitch:' $(LOGS)/4_2_stitch.log

place: build/flow/4_place.odb build/flow/place.png $(foreach mode,$(MODES),build/flow/reports/place_$(mode).rpt)

build/flow/4_place.odb: $(call stamps,build/flow/4_2_stitch.odb flow/place.tcl flow/report_stage.tcl $(FLOW_COMMON) $(FLOW_SDC)) $(STAMPS)/tools.sha
	$(call run_stage,flow/place.tcl,4_place)
	@grep -h '^Stage place:' $(LOGS)/4_place.log

cts: build/flow/5_cts.odb

build/flow/5_cts.odb: $(call stamps,build/flow/4_place.odb flow/cts.tcl flow/report_stage.tcl $(FLOW_COMMON) $(FLOW_SDC)) $(STAMPS)/tools.sha
	$(call run_stage,flow/cts.tcl,5_cts)
	@grep -h -E '^(Clock insertion|Stage cts):' $(LOGS)/5_cts.log

route: build/flow/final.odb build/flow/route.png

build/flow/6_1_global_route.odb: $(call stamps,build/flow/5_cts.odb flow/global_route.tcl flow/report_stage.tcl $(FLOW_HOOKS) $(FLOW_COMMON) $(FLOW_SDC)) $(STAMPS)/tools.sha
	$(call run_stage,flow/global_route.tcl,6_1_global_route)
	@grep -h -E '^(Repair round|Global route|Stage global_route):' $(LOGS)/6_1_global_route.log

# The detailed route runs on eight threads, the other stages on the pinned count of the tool include.
build/flow/6_2_detail_route.odb: private THREADS := 8
build/flow/6_2_detail_route.odb: $(call stamps,build/flow/6_1_global_route.odb flow/detail_route.tcl $(FLOW_COMMON) $(FLOW_SDC)) $(STAMPS)/tools.sha
	$(call run_stage,flow/detail_route.tcl,6_2_detail_route)
	@grep -h -E '^Detailed route:' $(LOGS)/6_2_detail_route.log

# The ECO stage repairs the routed database on extracted parasitics, on the detailed route's threads.
build/flow/6_3_eco.odb: private THREADS := 8
build/flow/6_3_eco.odb: $(call stamps,build/flow/6_2_detail_route.odb flow/eco.tcl $(FLOW_HOOKS) $(FLOW_COMMON) $(FLOW_SDC)) $(STAMPS)/tools.sha
	$(call run_stage,flow/eco.tcl,6_3_eco)
	@grep -h -E '^Finish route:' $(LOGS)/6_3_eco.log

build/flow/final.odb: $(call stamps,build/flow/6_3_eco.odb flow/finish.tcl flow/report_stage.tcl flow/clock_report.tcl $(FLOW_COMMON) $(FLOW_SDC)) $(STAMPS)/tools.sha
	$(call run_stage,flow/finish.tcl,6_4_finish)
	@grep -h -E '^(Detailed route|Stage route|Clock gates):' $(LOGS)/6_4_finish.log

build/flow/route.png: $(call stamps,build/flow/final.odb flow/picture.tcl)
	STAGE=final PICTURE_OUT=$@ $(PICTURE) flow/picture.tcl > $(LOGS)/route_picture.log 2>&1 || (tail -20 $(LOGS)/route_picture.log; exit 1)

# A global route that overflows stops the route stage. Its crowded places are drawn over the macros.
congestion:
	klayout -zz -r flow/congestion_picture.py

gds: build/flow/final.gds

GDS_MERGE := klayout -zz -r

build/flow/final.gds: $(call stamps,build/flow/final.odb flow/merge_gds.py)
	$(GDS_MERGE) flow/merge_gds.py > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	@tail -1 $(LOGS)/gds.log

build/flow/reports/place_%.rpt: $(call stamps,build/flow/4_place.odb flow/report_mode.tcl $(FLOW_COMMON) constraints/ppu_%.sdc $(FLOW_SDC)) $(STAMPS)/tools.sha
	@mkdir -p build/flow/reports
	MODE=$* $(PNR) flow/report_mode.tcl > $(LOGS)/report_$*.log 2>&1 || (tail -40 $(LOGS)/report_$*.log; exit 1)

build/flow/place.png: $(call stamps,build/flow/4_place.odb flow/picture.tcl)
	STAGE=4_place PICTURE_OUT=$@ $(PICTURE) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)

# HAND-OFF VIEWS
# One session a corner for the timing models and parasitics; the slow one also writes the abstract and
# the netlist. The constraints of each mode are written in a session of their own on the slow parasitics.
HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ppu_top_$(corner).lib)
GRADES := 1g6 1g4
HANDOFF_SDCS := $(foreach grade,$(GRADES),$(foreach mode,$(MODES),$(HANDOFF)/ppu_top_$(mode)_$(grade).sdc))
include scripts/handoff.mk

handoff: $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF)/ppu_top.gds $(HANDOFF_DESCRIPTIONS)

$(HANDOFF)/ppu_top_%.lib: $(call stamps,build/flow/final.odb flow/handoff.tcl $(FLOW_SDC) constraints/ppu_func.sdc) $(VIEWS) $(STAMPS)/tools.sha
	@mkdir -p $(HANDOFF) $(LOGS)
	CORNER=$* $(PNR) flow/handoff.tcl > $(LOGS)/handoff_$*.log 2>&1 || (tail -20 $(LOGS)/handoff_$*.log; exit 1)
	@tail -1 $(LOGS)/handoff_$*.log

# The slow corner's session writes the abstract.
$(HANDOFF)/ppu_top.lef: $(HANDOFF)/ppu_top_ss.lib ;

# The constraints of each mode at each grade, in a session of their own.
define handoff_sdc_rule
$(HANDOFF)/ppu_top_%_$(1).sdc: $(HANDOFF)/ppu_top_ss.lib $$(call stamps,flow/handoff_sdc.tcl $(FLOW_SDC) constraints/ppu_%.sdc)
	MODE=$$* PPU_GRADE=$(1) $(PNR) flow/handoff_sdc.tcl > $(LOGS)/handoff_$$*_$(1)_sdc.log 2>&1 || (tail -20 $(LOGS)/handoff_$$*_$(1)_sdc.log; exit 1)
	@tail -1 $(LOGS)/handoff_$$*_$(1)_sdc.log
endef
$(foreach grade,$(GRADES),$(eval $(call handoff_sdc_rule,$(grade))))

$(HANDOFF)/ppu_top.gds: build/flow/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# CHECKS
check: build/flow/3_pdn.odb build/flow/4_place.odb build/flow/reports/place_func.rpt build/flow/reports/place_mbist.rpt \
        $(HANDOFF)/ppu_top.lef
	python3 scripts/check_footprint.py $(HANDOFF)/ppu_top.lef --footprint flow/footprint.txt
	python3 scripts/bump_sources.py build/flow/3_pdn.def --toml build/flow/bumps.toml
	diff -u signoff/ppu.bumps.toml build/flow/bumps.toml
	python3 scripts/check_floorplan.py build/flow/4_place.def --settings flow/settings.tcl --chains build/flow/chains.txt
	python3 scripts/check_reset_reach.py build/flow/reports/place_func_reset_reach.rpt build/flow/reports/place_mbist_reset_reach.rpt

# TESTS
# The model's self-checks, the committed cases against a fresh generation, and the sign-off command's
# function checks on the RTL, coverage included since the RTL freeze.
test:
	python3 model/test_model.py
	rm -rf build/cases
	python3 model/gen_cases.py --out build/cases > build/cases.log
	diff -r -q -x README.rst tests/cases build/cases
	$(MAKE) bench-second
	signoff run signoff/ppu.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/function

# SECOND BENCH
# The sign-off runs the second bench only inside its mutant and coverage checks, so every run that the
# configurations list is run here on the RTL, at the periods of both grades.
include tools/bench.mk

bench-second:
	python3 scripts/second_bench.py --config signoff/ppu.toml --periods 0.625 0.7143 --jobs 4 \
	    --out build/bench_second

# CI FLOW
# The flow at full size through detailed routing. The routing stage may stop before detailed routing only
# while signoff/pending lists that as the row flow_route. A routed design is held to its router DRC count
# and its slack, which only rows of signoff/pending excuse.
ci-flow: views place cts
	$(MAKE) route || grep -q '^flow_route ' signoff/pending
	if [ -f build/flow/final.odb ]; then \
	    python3 scripts/check_route.py $(LOGS)/6_4_finish.log build/flow/reports/route_slack.rpt signoff/pending; \
	fi

# SIGN-OFF
# The level from the RTL to GDS and the hand-off views, then the sign-off command at 1.6 GHz and at
# 1.4 GHz on the same layout, and the project's own checks, at each grade where the clock enters them.
# Every part runs, and the target fails if any of them failed.
SIGNOFF_OUT := build/signoff/ppu
SIGNOFF_1G6_OUT := build/signoff/ppu-1g6
SIGNOFF_FLAGS ?=                        # --record writes runs/signoff.csv from this run

# $(1) grade, $(2) design file, $(3) sign-off run
grade_checks = \
	$(MAKE) netsim-reset netsim-bist NETSIM_DIR=build/netsim/$(1) \
	    NETSIM_PERIOD=$$(python3 -c 'import json; print(json.load(open("$(2)"))["clocks"][0]["period_ns"])') || status=1; \
	$(MAKE) ir-mbist mbist-peak POWER_OUT=build/power/$(1) POWER_DESIGN=$(2) PPU_GRADE=$(1) || status=1; \
	$(MAKE) macro-power POWER_OUT=build/power/$(1) POWER_DESIGN=$(2) PPU_GRADE=$(1) \
	    SIGNOFF_POWER_TSV=$(3)/power/instances.tsv || status=1; \
	$(MAKE) power-breakdown POWER_OUT=build/power/$(1) POWER_DESIGN=$(2) PPU_GRADE=$(1) \
	    BREAKDOWN_SIGNOFF=$(3) || status=1;

signoff:
	@status=0; \
	$(MAKE) gds handoff views || status=1; \
	signoff run signoff/ppu-1g6.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_1G6_OUT) > build/signoff_1g6.log 2>&1 || status=1; \
	tail -1 build/signoff_1g6.log; \
	signoff run signoff/ppu.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > build/signoff.log 2>&1 || status=1; \
	tail -1 build/signoff.log; \
	$(MAKE) check || status=1; \
	$(MAKE) netsim-scan NETSIM_DIR=build/netsim/scan || status=1; \
	$(call grade_checks,1g6,signoff/ppu-1g6.design.json,$(SIGNOFF_1G6_OUT)) \
	$(call grade_checks,1g4,design.json,$(SIGNOFF_OUT)) \
	$(MAKE) check-vt || status=1; \
	$(MAKE) equiv || status=1; \
	exit $$status

clean:
	rm -rf build/synth build/flow build/stamps

# EQUIVALENCE
include tools/equiv.mk
include tools/mutant_equiv.mk

# NETLIST SIMULATION
include scripts/netlist_sim.mk

# POWER CHECKS
include scripts/power_checks.mk

# TIMING MARGIN
include scripts/worst_paths.mk

