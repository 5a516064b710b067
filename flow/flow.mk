# Simeulue-CSE flow to layout and hand-off views, run from the repository root

DESIGN      ?= simeulue_cse
BUILD       ?= build/$(DESIGN)
THREADS     ?= 8
# The detailed router runs at 12 threads, alone on the machine: at 14 it took
# 23 GB a fifth of the way through its first pass and was stopped for memory
# beside a sign-off run (runs/routing.rst, run route-5).
ROUTE_THREADS ?= 12
FLOW_HOME   ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
FLOW_DESIGN ?= flow/$(DESIGN)
FLOW_LIB    := flow/lib
SDC_FUNC    ?= constraints/func.sdc
SDC_FLOW    ?= constraints/flow.sdc
SDC_SHIFT   ?= constraints/shift.sdc

json = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); v = d.get("$(1)") or ""; print(" ".join(v) if isinstance(v, list) else v)' 2>/dev/null)

TOP     := $(call json,top)
SOURCES := $(call json,files)
INCLUDE := $(call json,inc)
DEFINES := $(call json,defines)

export FLOW_HOME
export FLOW_DESIGN
export FLOW_BUILD   = $(BUILD)
export FLOW_TOP     = $(TOP)
export FLOW_SOURCES = $(SOURCES)
export FLOW_INCLUDE = $(INCLUDE)
export FLOW_DEFINES = $(DEFINES)
export FLOW_SDC     = $(SDC_FUNC)
export FLOW_THREADS = $(THREADS)

OPENROAD = openroad -exit -no_init -threads $(THREADS)
SETTINGS = tclsh $(FLOW_LIB)/settings.tcl $(FLOW_DESIGN)/setup.tcl

.PHONY: synth floorplan place_gp scan place place-image cts grt route eco trim final gds route-image views flow-ci FORCE

synth: $(BUILD)/1_synth.v $(BUILD)/reports/1_synth.checks
floorplan: $(BUILD)/2_floorplan.odb
place_gp: $(BUILD)/3_place_gp.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/3_place.odb
place-image: $(BUILD)/place.png
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
trim: $(BUILD)/5_4_trim.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
route-image: $(BUILD)/route.png

# Stages from scan insertion on read the layout SDC, which frees scan_en.
LAYOUT_STAGES := $(BUILD)/3_scan.odb $(BUILD)/3_place.odb $(BUILD)/4_cts.odb $(BUILD)/5_1_grt.odb \
    $(BUILD)/5_2_route.odb $(BUILD)/5_3_eco.odb $(BUILD)/6_final.odb
$(LAYOUT_STAGES): export FLOW_SDC = $(SDC_FLOW)

# CI runs through global placement and fails on any failed stage check:
# a name in the SDC that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply.
flow-ci: $(BUILD)/reports/1_synth.checks $(BUILD)/3_place_gp.odb
	@cat $(BUILD)/reports/1_synth.checks $(BUILD)/reports/2_floorplan.checks $(BUILD)/reports/3_place_gp.checks
	@! grep -q '^fail' $(BUILD)/reports/1_synth.checks $(BUILD)/reports/2_floorplan.checks $(BUILD)/reports/3_place_gp.checks

$(BUILD)/logs $(BUILD)/reports $(BUILD)/objects:
	mkdir -p $@

# kit libraries
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAVOURS := LVT RVT SLVT

$(BUILD)/lib/.unpacked: | $(BUILD)/objects
	mkdir -p $(BUILD)/lib/slow $(BUILD)/lib/fast
	for corner in slow:SS fast:FF; do \
	  dir=$${corner%%:*}; kit=$${corner##*:}; \
	  for flavour in $(FLAVOURS); do \
	    for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120; do \
	      name=asap7sc7p5t_$${group%%_*}_$${flavour}_$${kit}_nldm_$${group##*_}.lib; \
	      gunzip -c $(KIT_LIB)/$$name.gz > $(BUILD)/lib/$$dir/$$name; \
	    done; \
	    name=asap7sc7p5t_SEQ_$${flavour}_$${kit}_nldm_220123.lib; \
	    cp $(KIT_LIB)/$$name $(BUILD)/lib/$$dir/$$name; \
	  done; \
	  for macro in fakeram7_2048x39 fakeram_256x128; do \
	    cp $(KIT_LIB)/$$macro.lib $(BUILD)/lib/$$dir/$$macro.lib; \
	  done; \
	done
	touch $@

# content stamps
# A stamp is rewritten only when its digest changes, so a stage whose inputs
# were touched but not changed is not run again.
define stamp
	@{ $(SETTINGS) $(2); cat $(3); } | md5sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(notdir $(1))"; fi
endef

$(BUILD)/objects/synth.stamp: FORCE $(DESIGN_JSON) | $(BUILD)/objects
	$(call stamp,$@,design libraries synth,$(FLOW_LIB)/synth.tcl $(SOURCES) $(DESIGN_JSON))

$(BUILD)/objects/synth_report.stamp: FORCE $(BUILD)/1_synth.v
	$(call stamp,$@,design libraries,$(FLOW_LIB)/synth_report.tcl $(FLOW_LIB)/open.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/checks.tcl $(BUILD)/1_synth.v $(SDC_FUNC))

$(BUILD)/objects/floorplan.stamp: FORCE $(BUILD)/1_synth.v $(BUILD)/reports/1_synth.checks
	$(call stamp,$@,design libraries floorplan routing pdn,$(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/pins.tcl $(FLOW_LIB)/pdn.tcl $(FLOW_LIB)/open.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/checks.tcl $(FLOW_DESIGN)/floorplan.tcl $(BUILD)/1_synth.v $(SDC_FUNC))

$(BUILD)/objects/place_gp.stamp: FORCE $(BUILD)/2_floorplan.odb
	$(call stamp,$@,design libraries routing place,$(FLOW_LIB)/global_place.tcl $(FLOW_LIB)/open.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/checks.tcl $(BUILD)/2_floorplan.odb $(SDC_FUNC))

LAYOUT_SDC := $(SDC_FLOW) $(SDC_FUNC)
STAGE_TCL  := $(FLOW_LIB)/open.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/checks.tcl

$(BUILD)/objects/scan.stamp: FORCE $(BUILD)/3_place_gp.odb
	$(call stamp,$@,design libraries routing place scan layout,$(FLOW_LIB)/scan.tcl $(STAGE_TCL) $(BUILD)/3_place_gp.odb $(LAYOUT_SDC))

$(BUILD)/objects/place.stamp: FORCE $(BUILD)/3_scan.odb
	$(call stamp,$@,design libraries routing place layout,$(FLOW_LIB)/detail_place.tcl $(FLOW_LIB)/regions.tcl $(STAGE_TCL) $(BUILD)/3_scan.odb $(LAYOUT_SDC))

$(BUILD)/objects/cts.stamp: FORCE $(BUILD)/3_place.odb
	$(call stamp,$@,design libraries routing place layout cts,$(FLOW_LIB)/cts.tcl $(FLOW_LIB)/regions.tcl $(STAGE_TCL) $(BUILD)/3_place.odb $(LAYOUT_SDC))

$(BUILD)/objects/grt.stamp: FORCE $(BUILD)/4_cts.odb
	$(call stamp,$@,design libraries routing place layout cts route legalise,$(FLOW_LIB)/global_route.tcl $(FLOW_LIB)/legalise.tcl $(FLOW_LIB)/regions.tcl $(STAGE_TCL) $(BUILD)/4_cts.odb $(LAYOUT_SDC))

$(BUILD)/objects/route.stamp: FORCE $(BUILD)/5_1_grt.odb
	$(call stamp,$@,design libraries routing layout route droute,$(FLOW_LIB)/detail_route.tcl $(STAGE_TCL) $(BUILD)/5_1_grt.odb $(LAYOUT_SDC))

$(BUILD)/objects/eco.stamp: FORCE $(BUILD)/5_2_route.odb
	$(call stamp,$@,design libraries routing place layout route droute eco legalise,$(FLOW_LIB)/eco.tcl $(FLOW_LIB)/spef_keep.py $(FLOW_LIB)/legalise.tcl $(FLOW_LIB)/regions.tcl $(STAGE_TCL) $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef $(LAYOUT_SDC))

$(BUILD)/objects/trim.stamp: FORCE $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef
	$(call stamp,$@,design libraries layout trim,$(FLOW_LIB)/trim.tcl $(FLOW_LIB)/checks.tcl $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef $(SDC_FUNC) $(SDC_SHIFT))

$(BUILD)/objects/final.stamp: FORCE $(BUILD)/5_4_trim.odb
	$(call stamp,$@,design libraries routing layout route fill,$(FLOW_LIB)/final.tcl $(STAGE_TCL) $(BUILD)/5_4_trim.odb $(LAYOUT_SDC))

# stages
$(BUILD)/1_synth.v: $(BUILD)/objects/synth.stamp $(BUILD)/lib/.unpacked | $(BUILD)/logs $(BUILD)/reports
	@test -n "$(SOURCES)" || { echo "error: $(DESIGN_JSON) lists no sources"; exit 1; }
	yosys -c $(FLOW_LIB)/synth.tcl -q -l $(BUILD)/logs/1_synth.log > /dev/null

$(BUILD)/reports/1_synth.checks: $(BUILD)/objects/synth_report.stamp
	$(OPENROAD) -log $(BUILD)/logs/1_synth_report.log $(FLOW_LIB)/synth_report.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/objects/floorplan.stamp
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log $(FLOW_LIB)/floorplan.tcl

$(BUILD)/3_place_gp.odb: $(BUILD)/objects/place_gp.stamp
	$(OPENROAD) -log $(BUILD)/logs/3_place_gp.log $(FLOW_LIB)/global_place.tcl

$(BUILD)/3_scan.odb: $(BUILD)/objects/scan.stamp
	$(OPENROAD) -log $(BUILD)/logs/3_scan.log $(FLOW_LIB)/scan.tcl

$(BUILD)/3_place.odb: $(BUILD)/objects/place.stamp
	$(OPENROAD) -log $(BUILD)/logs/3_place.log $(FLOW_LIB)/detail_place.tcl

$(BUILD)/4_cts.odb: $(BUILD)/objects/cts.stamp
	$(OPENROAD) -log $(BUILD)/logs/4_cts.log $(FLOW_LIB)/cts.tcl

# The two stages that legalise repaired cells run under a time limit: a
# legaliser call that finds no room can run for hours without ending (run
# eco-4 stopped by hand after 3 h 40 min), and a stage over its limit
# fails. Each limit is about three times the stage's longest run.
GRT_LIMIT := 90m
ECO_ROUND_LIMIT := 180m

$(BUILD)/5_1_grt.odb: $(BUILD)/objects/grt.stamp
	timeout $(GRT_LIMIT) $(OPENROAD) -log $(BUILD)/logs/5_1_grt.log $(FLOW_LIB)/global_route.tcl || \
	  { status=$$?; echo "error: global route failed (status $$status, 124 is over $(GRT_LIMIT))"; exit 1; }

# Detailed routing is the longest stage and runs alone, so it takes most
# of the machine. Its result depends on the thread count, which is pinned.
$(BUILD)/5_2_route.odb: private THREADS = $(ROUTE_THREADS)
$(BUILD)/5_2_route.odb: $(BUILD)/objects/route.stamp
	$(OPENROAD) -log $(BUILD)/logs/5_2_route.log $(FLOW_LIB)/detail_route.tcl

$(BUILD)/5_2_route.spef: $(BUILD)/5_2_route.odb ;

# ECO rounds on the routed database, each from the one before with its own
# extraction (flow/lib/eco.tcl). Like the detailed route, they run alone at
# the router's pinned thread count. Each round repairs in one session and
# routes in the next; a route try that ends with status 3 found a pin
# without access point, and the round is routed again in a new session with
# that net's wires off too, up to eco(route_tries) tries. A repair session
# that ends with status 4 stopped in rebuffering on a net (RSZ-0074), which
# it adds to the round's skip list, and is run again with its own log, up
# to eco(route_tries) times. A round whose input meets timing writes its
# output in the repair session. A stage that was stopped resumes: the
# rounds whose database and extraction are newer than the stage's content
# stamp, that is, made from the same inputs, are kept, and the files of
# every later round are removed before the first of them is run again.
$(BUILD)/5_3_eco.odb: private THREADS = $(ROUTE_THREADS)
$(BUILD)/5_3_eco.odb: $(BUILD)/objects/eco.stamp
	rounds=$$($(SETTINGS) eco | awk '$$1 == "eco(rounds)" {print $$2}'); \
	tries=$$($(SETTINGS) eco | awk '$$1 == "eco(route_tries)" {print $$2}'); \
	test -n "$$rounds" -a -n "$$tries" || { echo "error: eco(rounds) or eco(route_tries) is not set"; exit 1; }; \
	done_rounds=0; \
	for round in $$(seq 1 $$rounds); do \
	  [ $$done_rounds -eq $$((round - 1)) ] || break; \
	  [ $(BUILD)/5_3_eco_$$round.odb -nt $(BUILD)/objects/eco.stamp ] && \
	    [ $(BUILD)/5_3_eco_$$round.spef -nt $(BUILD)/5_3_eco_$$round.odb ] && done_rounds=$$round; \
	done; \
	for file in $(BUILD)/5_3_eco_*; do \
	  [ -e "$$file" ] || continue; \
	  n=$${file##*/5_3_eco_}; n=$${n%%[._-]*}; \
	  [ "$$n" -le $$done_rounds ] 2>/dev/null || rm -f "$$file"; \
	done; \
	[ $$done_rounds -eq 0 ] || echo "ECO rounds 1 to $$done_rounds are newer than their stamp and are kept"; \
	for round in $$(seq 1 $$rounds); do \
	  try=0; repair=0; \
	  while [ ! -f $(BUILD)/5_3_eco_$$round.odb ]; do \
	    [ $$try -le $$tries ] || { echo "error: ECO round $$round wrote no database in $$try sessions"; exit 1; }; \
	    log=$(BUILD)/logs/5_3_eco_$$round-$$try; [ $$try -gt 0 ] || [ $$repair -eq 0 ] || log=$$log-$$repair; \
	    FLOW_ECO_ROUND=$$round FLOW_ECO_TRY=$$try timeout $(ECO_ROUND_LIMIT) $(OPENROAD) \
	      -log $$log.log $(FLOW_LIB)/eco.tcl; status=$$?; \
	    if [ $$status -eq 4 ] && [ $$try -eq 0 ] && [ $$repair -lt $$tries ]; then repair=$$((repair + 1)); continue; fi; \
	    if [ $$status -eq 0 ] || { [ $$status -eq 3 ] && [ $$try -lt $$tries ]; }; then try=$$((try + 1)); continue; fi; \
	    echo "error: ECO round $$round session $$try failed (status $$status, 124 is over $(ECO_ROUND_LIMIT), 3 a pin without access point, 4 a net that rebuffering stopped on)"; exit 1; \
	  done; \
	done; \
	cp $(BUILD)/5_3_eco_$$rounds.odb $@

# The last round's extraction, for the trim stage
$(BUILD)/5_3_eco.spef: $(BUILD)/5_3_eco.odb
	rounds=$$($(SETTINGS) eco | awk '$$1 == "eco(rounds)" {print $$2}'); \
	cp $(BUILD)/5_3_eco_$$rounds.spef $@

# Sign-off timing trim (flow/lib/trim.tcl): SLVT swaps on the routed
# database in sign-off's way of timing, one corner and one mode a session,
# then hold in both modes at both corners and setup in shift at the slow
# one, in three sessions side by side. The database keeps its name only
# once every check passes.
TRIM_ENV = FLOW_TRIM_SPEF=$(BUILD)/5_3_eco.spef
$(BUILD)/5_4_trim.odb: $(BUILD)/objects/trim.stamp
	rm -f $(BUILD)/5_4_trim_swap.odb
	$(TRIM_ENV) FLOW_TRIM_STEP=swap FLOW_TRIM_MODE=func FLOW_TRIM_CORNER=slow FLOW_TRIM_SDC=$(SDC_FUNC) \
	  $(OPENROAD) -log $(BUILD)/logs/5_4_trim_swap.log $(FLOW_LIB)/trim.tcl
	pids=; \
	for check in func:fast:$(SDC_FUNC) shift:fast:$(SDC_SHIFT) shift:slow:$(SDC_SHIFT); do \
	  mode=$${check%%:*}; rest=$${check#*:}; corner=$${rest%%:*}; sdc=$${rest#*:}; \
	  $(TRIM_ENV) FLOW_TRIM_STEP=check FLOW_TRIM_MODE=$$mode FLOW_TRIM_CORNER=$$corner FLOW_TRIM_SDC=$$sdc FLOW_THREADS=4 \
	    openroad -exit -no_init -threads 4 -log $(BUILD)/logs/5_4_trim_$$mode-$$corner.log $(FLOW_LIB)/trim.tcl \
	    > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	grep -h "^trim check" $(BUILD)/logs/5_4_trim_*-*.log; \
	[ $$failed -eq 0 ] || { echo "error: $$failed of 3 trim check sessions failed (logs/5_4_trim_MODE-CORNER.log)"; exit 1; }
	mv $(BUILD)/5_4_trim_swap.odb $@

$(BUILD)/6_final.odb: $(BUILD)/objects/final.stamp
	$(OPENROAD) -log $(BUILD)/logs/6_final.log $(FLOW_LIB)/final.tcl

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

# layout stream
# The layer map's LEF paths count from the DEF's folder, so the run's own
# copy of the platform's .lyt names them from the build folder. The SRAMs
# have no layout in the kit and stay empty cells.
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_GDS := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BUILD)/objects/klayout.lyt: | $(BUILD)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
	  --lef-files $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(KIT_LEF)/fakeram7_2048x39.lef $(KIT_LEF)/fakeram_256x128.lef \
	  --reference-dir $(BUILD)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/objects/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(BUILD)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/logs/6_gds.log; rm -f $@; exit 1; }
	@! grep -q -i 'error' $(BUILD)/logs/6_gds.log || { grep -i error $(BUILD)/logs/6_gds.log | head; rm -f $@; exit 1; }

# pictures
$(BUILD)/place.png: $(BUILD)/3_place.odb $(FLOW_LIB)/layout_image.tcl
	FLOW_IMAGE_STAGE=3_place FLOW_IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(BUILD)/logs/place_image.log $(FLOW_LIB)/layout_image.tcl

$(BUILD)/route.png: $(BUILD)/6_final.odb $(FLOW_LIB)/layout_image.tcl
	FLOW_IMAGE_STAGE=6_final FLOW_IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(BUILD)/logs/route_image.log $(FLOW_LIB)/layout_image.tcl

include flow/views.mk
