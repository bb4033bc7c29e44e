FLOW_BUILD := $(BUILD)/flow_cache
THREADS ?= 4

# synthesis
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# floorplan
# the Rev A core outline is fixed at RTL freeze; CELL_GROWTH, the placed cell area over the
# synthesized area at scan size, only estimates the utilization in the floorplan report
CORE_WIDTH ?= 340.038
CORE_HEIGHT ?= 243.000
CELL_GROWTH ?= 1.15

# placement
SDC_FILE := constraints/func.sdc
PLACE_DENSITY ?= 0.60
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# clock tree, routing and eco
# CLOCK_TREE is builder or script (flow/cts.tcl); routed run r15 used the builder
CLOCK_TREE ?= builder
# GATE_SLEW_SS halves each clock gate copy whose worst flop slew at SS, on placement parasitics
# of the built tree, is over it (ps), and GATE_HPWL each copy whose flops spread over more than it
# (um, half-perimeter); see flow/cts.tcl. Run r30 used 55 ps alone, which took the failing gate under
# the clock-pin slew limit but left the ECO stage with 2 V1 pairs, 16 test-enable pins over the slew
# limit and -0.9 ps of hold (runs/r30_gate_halve.rst); run r31 adds the width bound, the test-enable
# buffers, the scan-input hold margin and the V1 keep-outs against those three
GATE_SLEW_SS ?= 55
GATE_HPWL ?= 60
# RAIL_STUB_MAX (um) bounds the rail from a macro's halo to the nearest core strap: the grid stage
# adds a strap pair where a channel's straps leave a longer rail end (flow/pdn.tcl)
RAIL_STUB_MAX ?= 4.5
# SETUP_REPAIR_PASSES bounds each setup repair after placement, and 0 skips it
SETUP_REPAIR_PASSES ?= 5
GRT_SETUP_REPAIR_PASSES ?= 3
# GRT_HOLD_BUFFER_PERCENT bounds the hold buffers after global routing, as a share of the instances,
# and 0 skips that repair
GRT_HOLD_BUFFER_PERCENT ?= 5
# repair margins after global routing, in ps: detailed routing and extraction cost run r20 40 ps of
# setup and 17 ps of hold against its global route, and run r34 up to 19 ps of hold
GRT_SETUP_MARGIN ?= 40
GRT_HOLD_MARGIN ?= 22
# SCAN_IN_HOLD_MARGIN is the hold slack, in ps, that each scan input port is given after the
# global-route hold repair, with delay cells behind the port: run r30 lost about 13 ps of hold on
# these paths from global route to routing and ended at -0.9 ps on three of them
SCAN_IN_HOLD_MARGIN ?= 35
# slew and capacitance margin of every electrical repair, in percent: run r20's routed slew reached
# 409.8 ps on repair buffers' inputs against 320 ps
SLEW_MARGIN ?= 20
GRT_ADJUST_M2 ?= 0.30
GRT_ADJUST_M3 ?= 0.25
GRT_ADJUST_M4 ?= 0.25
GRT_ADJUST_UPPER ?= 0.15
# capacity cut on M2 and M4 in the gap between the macro rows, 0 for none: 0.5 halved the global
# route's demand there for 3.4 ps of setup on run r19's tree (run r23a), but on run r23's tree it
# left 126 overflowed edges and -458.3 ps before repair, against none and -17.8 ps uncut (runs r23d
# and r23e), so it is off until a detailed route shows what it gains
GRT_ADJUST_GAP ?= 0
# DRT_END_ITER, when above 0, is the detailed router's last pass (passes count from 0); 0 leaves its own bound
DRT_END_ITER ?= 0
# ECO_ROUNDS bounds the ECO stage's repair rounds, each with new buffers and a detailed route on the
# routed database; a round runs only while setup or hold is missed, a pin is over the slew limit, a
# clock leaf buffer with a sink over the trim window has its loads far apart, an endpoint is under
# 2 ps of hold at FF in one of sign-off's modes (flow/mode_hold.tcl) or the route left a violation. Run r31's round (266 cells changed, 2,641 nets rerouted, hold repaired
# to a 5 ps margin and slew with a 20% margin) stopped on DRT-1231 after 5 minutes of route, and its
# second route had not ended after an hour when it was stopped (runs/r31_gate_width.rst). A round
# now repairs only what misses, with ECO_SLEW_MARGIN on the slew and capacitance limits, and
# moves only new and resized cells; its detailed route runs in a session of its own, since run r37's
# grew to 47.5 GB beside the session's timing data (runs/r37_select_copies.rst).
ECO_ROUNDS ?= 1
ECO_SLEW_MARGIN ?= 0
# the round's detailed route runs at ECO_ROUTE_THREADS whatever THREADS is: at 12 threads, with the
# session's timing data beside it, Rev B's round route on run r38 outgrew the machine's 47 GB
ECO_ROUTE_THREADS ?= 8
# WIRE_EDITS names a file of the ECO stage's wire edits, written for one detailed route
WIRE_EDITS ?=
PYTHON_EXE ?= python3

FLOW_ENV := BUILD_DIR=$(FLOW_BUILD) FLOW_DIR=flow THREADS=$(THREADS) \
  CELL_GROWTH=$(CELL_GROWTH) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) SDC_FILE=$(SDC_FILE) \
  PLACE_DENSITY=$(PLACE_DENSITY) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  SETUP_REPAIR_PASSES=$(SETUP_REPAIR_PASSES) GRT_SETUP_REPAIR_PASSES=$(GRT_SETUP_REPAIR_PASSES) \
  GRT_HOLD_BUFFER_PERCENT=$(GRT_HOLD_BUFFER_PERCENT) GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN) GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN) SCAN_IN_HOLD_MARGIN=$(SCAN_IN_HOLD_MARGIN) \
  SLEW_MARGIN=$(SLEW_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) PYTHON_EXE=$(PYTHON_EXE) \
  GRT_ADJUST_M2=$(GRT_ADJUST_M2) GRT_ADJUST_M3=$(GRT_ADJUST_M3) GRT_ADJUST_M4=$(GRT_ADJUST_M4) GRT_ADJUST_UPPER=$(GRT_ADJUST_UPPER) GRT_ADJUST_GAP=$(GRT_ADJUST_GAP) CLOCK_TREE=$(CLOCK_TREE) GATE_SLEW_SS=$(GATE_SLEW_SS) GATE_HPWL=$(GATE_HPWL) DRT_END_ITER=$(DRT_END_ITER) RAIL_STUB_MAX=$(RAIL_STUB_MAX) WIRE_EDITS=$(WIRE_EDITS)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: synth floorplan place place-ci check-floorplan check-floorplan-bad FORCE
.PHONY: cts route final handoff clock-report clock-report-bad layout-checks layout-checks-bad

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_3_pdn.odb
place: $(FLOW_BUILD)/3_place.odb
place-ci: $(FLOW_BUILD)/3_1_gplace.odb
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_2_route.odb
final: $(FLOW_BUILD)/6_final.odb

# hand-off views of each revision, in its handoff folder
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS := flow_cache.gds flow_cache.lef flow_cache.v flow_cache_physical.v \
  $(HANDOFF_CORNERS:%=flow_cache_%.lib) $(HANDOFF_CORNERS:%=flow_cache_%.spef) \
  flow_cache_func.sdc flow_cache_capture.sdc flow_cache_shift.sdc
handoff: $(HANDOFF_VIEWS:%=$(FLOW_BUILD)/handoff/%)

# the checkout is laid anew each session, so a stage follows a checksum of its inputs, rewritten only when it changes
define content_stamp
	@mkdir -p $(FLOW_BUILD)
	@{ echo $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/synth.sum: FORCE
	$(call content_stamp,$(RTL_FILES) flow/synth.tcl flow/abc_speed.script flow/clock_gate_map.v,$(RTL_FILES))

$(FLOW_BUILD)/floorplan.sum: FORCE
	$(call content_stamp,flow/platform.tcl flow/floorplan.tcl,$(CORE_WIDTH) $(CORE_HEIGHT) $(CELL_GROWTH))

$(FLOW_BUILD)/scan.sum: FORCE
	$(call content_stamp,flow/scan_swap.tcl,)

$(FLOW_BUILD)/pdn.sum: FORCE
	$(call content_stamp,flow/pdn.tcl,$(RAIL_STUB_MAX))

$(FLOW_BUILD)/gplace.sum: FORCE
	$(call content_stamp,flow/global_place.tcl flow/place_checks.tcl $(SDC_FILE),$(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(FLOW_BUILD)/stitch.sum: FORCE
	$(call content_stamp,flow/scan_stitch.tcl,)

$(FLOW_BUILD)/place.sum: FORCE
	$(call content_stamp,flow/platform.tcl flow/place.tcl flow/ties.tcl $(SDC_FILE),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SLEW_MARGIN))

$(FLOW_BUILD)/cts.sum: FORCE
	$(call content_stamp,flow/platform.tcl flow/cts.tcl flow/clock_balance.tcl flow/scan_reorder.tcl $(SDC_FILE),$(SETUP_REPAIR_PASSES) $(CLOCK_TREE) $(SLEW_MARGIN) $(GATE_SLEW_SS) $(GATE_HPWL))

$(FLOW_BUILD)/grt.sum: FORCE
	$(call content_stamp,flow/platform.tcl flow/global_route.tcl,$(GRT_ADJUST_M2) $(GRT_ADJUST_M3) $(GRT_ADJUST_M4) $(GRT_ADJUST_UPPER) $(GRT_ADJUST_GAP))

$(FLOW_BUILD)/grt_repair.sum: FORCE
	$(call content_stamp,flow/platform.tcl flow/grt_repair.tcl $(SDC_FILE),$(GRT_SETUP_REPAIR_PASSES) $(GRT_HOLD_BUFFER_PERCENT) $(GRT_SETUP_MARGIN) $(GRT_HOLD_MARGIN) $(SCAN_IN_HOLD_MARGIN) $(SLEW_MARGIN) $(GRT_ADJUST_M2) $(GRT_ADJUST_M3) $(GRT_ADJUST_M4) $(GRT_ADJUST_UPPER) $(GRT_ADJUST_GAP))

$(FLOW_BUILD)/route.sum: FORCE
	$(call content_stamp,flow/detail_route.tcl flow/v1_keepouts.tcl,$(DRT_END_ITER))

$(FLOW_BUILD)/eco.sum: FORCE
	$(call content_stamp,flow/platform.tcl flow/eco.tcl flow/eco_route.tcl flow/clock_balance.tcl flow/clock_leaves.tcl flow/mode_hold.tcl flow/extract.tcl flow/wires.tcl flow/v1_pairs.py flow/ties.tcl flow/v1_keepouts.tcl $(SDC_FILE) constraints/capture.sdc constraints/shift.sdc $(WIRE_EDITS),$(SETUP_REPAIR_PASSES) $(ECO_ROUNDS) $(ECO_SLEW_MARGIN) $(ECO_ROUTE_THREADS) $(DRT_END_ITER) $(SLEW_MARGIN) $(WIRE_EDITS))

$(FLOW_BUILD)/finish.sum: FORCE
	$(call content_stamp,flow/finish.tcl flow/stream_gds.py $(SDC_FILE),)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.sum
	BUILD_DIR=$(FLOW_BUILD) FLOW_DIR=flow RTL_FILES="$(RTL_FILES)" \
	  yosys -q -l $(FLOW_BUILD)/1_synth.log -c flow/synth.tcl

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/floorplan.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/scan.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/2_2_scan.log flow/scan_swap.tcl

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_2_scan.odb $(FLOW_BUILD)/pdn.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/2_3_pdn.log flow/pdn.tcl

# global placement, with the checks that fail the build
$(FLOW_BUILD)/3_1_gplace.odb: $(FLOW_BUILD)/2_3_pdn.odb $(FLOW_BUILD)/gplace.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/3_1_gplace.log flow/global_place.tcl || { rm -f $@; exit 1; }

# scan chains stitched by location on the global placement
$(FLOW_BUILD)/3_2_stitch.odb: $(FLOW_BUILD)/3_1_gplace.odb $(FLOW_BUILD)/stitch.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/3_2_stitch.log flow/scan_stitch.tcl

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_2_stitch.odb $(FLOW_BUILD)/place.sum
	$(FLOW_ENV) PLACE_STOP=none $(OPENROAD) -log $(FLOW_BUILD)/3_place.log flow/place.tcl

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/cts.sum
	$(FLOW_ENV) CTS_STOP=none $(OPENROAD) -log $(FLOW_BUILD)/4_cts.log flow/cts.tcl

$(FLOW_BUILD)/5_0_groute.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/grt.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/5_0_groute.log flow/global_route.tcl

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_0_groute.odb $(FLOW_BUILD)/grt_repair.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/5_1_grt.log flow/grt_repair.tcl

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(FLOW_BUILD)/route.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/5_2_route.log flow/detail_route.tcl

# ECO stage: a session of flow/eco.tcl that ends on a repair round's global route (5_3_eco_roundN.odb)
# is followed by that round's detailed route in a session of its own (flow/eco_route.tcl) and then
# by the next session, which starts from the route; $(1) is the build folder, $(2) the environment
define eco_stage
	rm -f $(1)/5_3_eco_round*.odb $(1)/5_3_eco_routed*.odb
	round=1; while :; do \
	  $(2) ECO_ROUND=$$round $(OPENROAD) -log $(1)/5_3_eco_$$round.log flow/eco.tcl || exit 1; \
	  test -f $(1)/5_3_eco_round$$round.odb || break; \
	  $(2) THREADS=$(ECO_ROUTE_THREADS) ECO_ROUND=$$round $(subst -threads $(THREADS),-threads $(ECO_ROUTE_THREADS),$(OPENROAD)) \
	    -log $(1)/5_3_eco_route$$round.log flow/eco_route.tcl || exit 1; \
	  round=$$((round + 1)); \
	done
endef

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/eco.sum
	$(call eco_stage,$(FLOW_BUILD),$(FLOW_ENV))

# a failed stream or extraction removes the database, so that make runs the stage again
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_3_eco.odb $(FLOW_BUILD)/finish.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/6_final.log flow/finish.tcl || { rm -f $@; exit 1; }

$(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb

# hand-off views
$(FLOW_BUILD)/handoff.sum: FORCE
	$(call content_stamp,flow/platform.tcl flow/handoff.tcl,)

$(FLOW_BUILD)/model.sum: FORCE
	$(call content_stamp,flow/platform.tcl flow/handoff.tcl $(SDC_FILE),)

$(FLOW_BUILD)/handoff_sdc.sum: FORCE
	$(call content_stamp,constraints/func.sdc constraints/capture.sdc constraints/shift.sdc,)

$(FLOW_BUILD)/handoff/flow_cache.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_BUILD)/handoff/flow_cache.lef: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/handoff.sum
	$(FLOW_ENV) HANDOFF_VIEW=abstract $(OPENROAD) -log $(FLOW_BUILD)/6_abstract.log flow/handoff.tcl || { rm -f $@; exit 1; }

$(FLOW_BUILD)/handoff/flow_cache.v: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/handoff.sum
	$(FLOW_ENV) HANDOFF_VIEW=netlist $(OPENROAD) -log $(FLOW_BUILD)/6_netlist.log flow/handoff.tcl || { rm -f $@; exit 1; }

$(FLOW_BUILD)/handoff/flow_cache_physical.v: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/handoff.sum
	$(FLOW_ENV) HANDOFF_VIEW=physical_netlist $(OPENROAD) -log $(FLOW_BUILD)/6_physical_netlist.log flow/handoff.tcl || { rm -f $@; exit 1; }

$(FLOW_BUILD)/handoff/flow_cache_%.lib: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/model.sum
	$(FLOW_ENV) HANDOFF_VIEW=model MODEL_CORNER=$* $(OPENROAD) -log $(FLOW_BUILD)/6_model_$*.log flow/handoff.tcl || { rm -f $@; exit 1; }

# The kit has one extraction rule set with a single process corner, so every corner's SPEF holds
# that same extraction, unscaled, and the files differ in name only.
$(FLOW_BUILD)/handoff/flow_cache_%.spef: $(FLOW_BUILD)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_BUILD)/handoff/flow_cache_%.sdc: $(FLOW_BUILD)/handoff_sdc.sum
	@mkdir -p $(@D)
	cp constraints/$*.sdc $@

# floorplan and scan targets, on the global placement unless told otherwise
CHECK_DB ?= $(FLOW_BUILD)/3_1_gplace.odb
check-floorplan: $(CHECK_DB)
	$(FLOW_ENV) REPORT_DB=$(CHECK_DB) REPORT_JSON=$(FLOW_BUILD)/floorplan_report.json \
	  $(OPENROAD) flow/floorplan_report.tcl
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/floorplan_report.json


# every broken report must fail with misses, not with an error
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)
	@for report in tests/cases/floorplan_bad*.json; do \
	  out=$(FLOW_BUILD)/$$(basename $$report .json).out; \
	  python3 scripts/check_floorplan.py $$report > $$out; status=$$?; \
	  grep -h "^MISS" $$out; \
	  if [ $$status -ne 1 ]; then echo "$$report: exit $$status, expected 1"; exit 1; fi; \
	  echo "$$report fails as expected"; \
	done

# insertion delay and skew of clk at ss and ff, after the tree and after routing
clock-report: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/6_final.odb
	@rm -f $(FLOW_BUILD)/clock_cts.txt $(FLOW_BUILD)/clock_final.txt
	@for corner in ss ff; do \
	  $(FLOW_ENV) CORNER=$$corner REPORT_DB=$(FLOW_BUILD)/4_cts.odb REPORT_FILE=$(FLOW_BUILD)/clock_cts.txt \
	    $(OPENROAD) -log $(FLOW_BUILD)/clock_cts_$$corner.log scripts/clock_report.tcl > /dev/null || exit 1; \
	  $(FLOW_ENV) CORNER=$$corner REPORT_DB=$(FLOW_BUILD)/6_final.odb REPORT_SPEF=$(FLOW_BUILD)/6_final.spef \
	    REPORT_FILE=$(FLOW_BUILD)/clock_final.txt \
	    $(OPENROAD) -log $(FLOW_BUILD)/clock_final_$$corner.log scripts/clock_report.tcl > /dev/null || exit 1; \
	done
	@status=0; \
	echo "after the tree"; python3 scripts/clock_report.py $(FLOW_BUILD)/clock_cts.txt || status=1; \
	echo "after routing"; python3 scripts/clock_report.py $(FLOW_BUILD)/clock_final.txt || status=1; \
	exit $$status

clock-report-bad:
	@for report in tests/cases/clock_bad*.txt; do \
	  python3 scripts/clock_report.py $$report | grep "^MISS"; status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 1 ]; then echo "$$report: exit $$status, expected 1"; exit 1; fi; \
	  echo "$$report fails as expected"; \
	done

# utilization, SLVT share and pin sides of the routed design, before fill
layout-checks: $(FLOW_BUILD)/5_3_eco.odb
	$(FLOW_ENV) REPORT_DB=$(FLOW_BUILD)/5_3_eco.odb REPORT_JSON=$(FLOW_BUILD)/layout_report.json \
	  $(OPENROAD) scripts/layout_report.tcl
	python3 scripts/layout_checks.py $(FLOW_BUILD)/layout_report.json

layout-checks-bad:
	@for report in tests/cases/layout_bad*.json; do \
	  python3 scripts/layout_checks.py $$report | grep "^MISS"; status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 1 ]; then echo "$$report: exit $$status, expected 1"; exit 1; fi; \
	  echo "$$report fails as expected"; \
	done

# Rev B, a script on Rev A's routed database
# REVB_STRIP is the strip taken off the north edge, 83 rows sized at RTL freeze
REVB_BUILD := $(BUILD)/flow_cache_revb
REVB_STRIP ?= 22.410
# REVB_BAND_DENSITY is the placer's target density for the cells above the macros (flow/revb.tcl)
REVB_BAND_DENSITY ?= 0.65
REVB_ENV := $(FLOW_ENV) BUILD_DIR=$(REVB_BUILD) REVB_START=$(FLOW_BUILD)/5_3_eco.odb REVB_STRIP=$(REVB_STRIP) \
  REVB_BAND_DENSITY=$(REVB_BAND_DENSITY)

.PHONY: revb revb-handoff revb-compare revb-compare-bad

revb: $(REVB_BUILD)/6_final.odb
revb-handoff: $(HANDOFF_VIEWS:%=$(REVB_BUILD)/handoff/%)

$(REVB_BUILD)/revb.sum: FORCE
	@mkdir -p $(REVB_BUILD)
	$(call content_stamp,flow/revb.tcl flow/pdn.tcl flow/platform.tcl,$(REVB_STRIP) $(REVB_BAND_DENSITY) $(RAIL_STUB_MAX))

$(REVB_BUILD)/revb_groute.sum: FORCE
	@mkdir -p $(REVB_BUILD)
	$(call content_stamp,flow/platform.tcl flow/revb_groute.tcl $(SDC_FILE),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_ADJUST_M2) $(GRT_ADJUST_M3) $(GRT_ADJUST_M4) $(GRT_ADJUST_UPPER) $(SLEW_MARGIN) $(GRT_SETUP_MARGIN) $(GRT_SETUP_REPAIR_PASSES) $(GRT_HOLD_MARGIN) $(GRT_HOLD_BUFFER_PERCENT))

$(REVB_BUILD)/revb_route.sum: FORCE
	@mkdir -p $(REVB_BUILD)
	$(call content_stamp,flow/revb_route.tcl flow/v1_keepouts.tcl,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

# Rev B's ECO stage is Rev A's (Vt, hold and slew swaps that keep every wire, wire edits that stand
# only on the route they were written on, the V1 pair check), run in the Rev B folder
$(REVB_BUILD)/revb_eco.sum: FORCE
	@mkdir -p $(REVB_BUILD)
	$(call content_stamp,flow/platform.tcl flow/eco.tcl flow/eco_route.tcl flow/clock_balance.tcl flow/clock_leaves.tcl flow/mode_hold.tcl flow/extract.tcl flow/wires.tcl flow/v1_pairs.py flow/ties.tcl flow/v1_keepouts.tcl $(SDC_FILE) constraints/capture.sdc constraints/shift.sdc $(WIRE_EDITS),$(SETUP_REPAIR_PASSES) $(ECO_ROUNDS) $(ECO_SLEW_MARGIN) $(ECO_ROUTE_THREADS) $(DRT_END_ITER) $(SLEW_MARGIN) $(WIRE_EDITS))

$(REVB_BUILD)/5_1_revb.odb: $(FLOW_BUILD)/5_3_eco.odb $(REVB_BUILD)/revb.sum
	$(REVB_ENV) $(OPENROAD) -log $(REVB_BUILD)/5_1_revb.log flow/revb.tcl

$(REVB_BUILD)/5_2_groute.odb: $(REVB_BUILD)/5_1_revb.odb $(REVB_BUILD)/revb_groute.sum
	$(REVB_ENV) $(OPENROAD) -log $(REVB_BUILD)/5_2_groute.log flow/revb_groute.tcl || { rm -f $@; exit 1; }

$(REVB_BUILD)/5_2_route.odb: $(REVB_BUILD)/5_2_groute.odb $(REVB_BUILD)/revb_route.sum
	$(REVB_ENV) $(OPENROAD) -log $(REVB_BUILD)/5_2_route.log flow/revb_route.tcl || { rm -f $@; exit 1; }

$(REVB_BUILD)/5_3_eco.odb: $(REVB_BUILD)/5_2_route.odb $(REVB_BUILD)/revb_eco.sum
	$(call eco_stage,$(REVB_BUILD),$(REVB_ENV))

# Rev A's finish stage, run in the Rev B folder
$(REVB_BUILD)/6_final.odb: $(REVB_BUILD)/5_3_eco.odb $(FLOW_BUILD)/finish.sum
	$(REVB_ENV) $(OPENROAD) -log $(REVB_BUILD)/6_final.log flow/finish.tcl || { rm -f $@; exit 1; }

$(REVB_BUILD)/6_final.gds $(REVB_BUILD)/6_final.spef: $(REVB_BUILD)/6_final.odb

# Rev A's hand-off rules, on the Rev B database
$(REVB_BUILD)/handoff/flow_cache.gds: $(REVB_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(REVB_BUILD)/handoff/flow_cache.lef: $(REVB_BUILD)/6_final.odb $(FLOW_BUILD)/handoff.sum
	$(REVB_ENV) HANDOFF_VIEW=abstract $(OPENROAD) -log $(REVB_BUILD)/6_abstract.log flow/handoff.tcl || { rm -f $@; exit 1; }

$(REVB_BUILD)/handoff/flow_cache.v: $(REVB_BUILD)/6_final.odb $(FLOW_BUILD)/handoff.sum
	$(REVB_ENV) HANDOFF_VIEW=netlist $(OPENROAD) -log $(REVB_BUILD)/6_netlist.log flow/handoff.tcl || { rm -f $@; exit 1; }

$(REVB_BUILD)/handoff/flow_cache_physical.v: $(REVB_BUILD)/6_final.odb $(FLOW_BUILD)/handoff.sum
	$(REVB_ENV) HANDOFF_VIEW=physical_netlist $(OPENROAD) -log $(REVB_BUILD)/6_physical_netlist.log flow/handoff.tcl || { rm -f $@; exit 1; }

$(REVB_BUILD)/handoff/flow_cache_%.lib: $(REVB_BUILD)/6_final.odb $(REVB_BUILD)/6_final.spef $(FLOW_BUILD)/model.sum
	$(REVB_ENV) HANDOFF_VIEW=model MODEL_CORNER=$* $(OPENROAD) -log $(REVB_BUILD)/6_model_$*.log flow/handoff.tcl || { rm -f $@; exit 1; }

$(REVB_BUILD)/handoff/flow_cache_%.spef: $(REVB_BUILD)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(REVB_BUILD)/handoff/flow_cache_%.sdc: $(FLOW_BUILD)/handoff_sdc.sum
	@mkdir -p $(@D)
	cp constraints/$*.sdc $@

# clock-report after Rev B's route: its tree is Rev A's, so only the routed figures are Rev B's own
.PHONY: clock-report-revb
clock-report-revb: $(REVB_BUILD)/6_final.odb
	@rm -f $(REVB_BUILD)/clock_final.txt
	@for corner in ss ff; do \
	  $(REVB_ENV) CORNER=$$corner REPORT_DB=$(REVB_BUILD)/6_final.odb REPORT_SPEF=$(REVB_BUILD)/6_final.spef \
	    REPORT_FILE=$(REVB_BUILD)/clock_final.txt \
	    $(OPENROAD) -log $(REVB_BUILD)/clock_final_$$corner.log scripts/clock_report.tcl > /dev/null || exit 1; \
	done
	@echo "after Rev B's routing"; python3 scripts/clock_report.py $(REVB_BUILD)/clock_final.txt

# moved cells, macros and pins of Rev B against Rev A's routed database
revb-compare: $(FLOW_BUILD)/5_3_eco.odb $(REVB_BUILD)/6_final.odb
	REPORT_DB=$(FLOW_BUILD)/5_3_eco.odb REPORT_JSON=$(REVB_BUILD)/compare_rev_a.json $(OPENROAD) scripts/revb_report.tcl
	REPORT_DB=$(REVB_BUILD)/6_final.odb REPORT_JSON=$(REVB_BUILD)/compare_rev_b.json $(OPENROAD) scripts/revb_report.tcl
	python3 scripts/revb_compare.py $(REVB_BUILD)/compare_rev_a.json $(REVB_BUILD)/compare_rev_b.json --strip $(REVB_STRIP)

# each rule broken in the bad pair must be reported
revb-compare-bad:
	@out=$$(python3 scripts/revb_compare.py tests/cases/revb_bad_a.json tests/cases/revb_bad_b.json --strip $(REVB_STRIP)); status=$$?; \
	echo "$$out" | grep "^MISS"; \
	if [ $$status -ne 1 ]; then echo "revb bad pair: exit $$status, expected 1"; exit 1; fi; \
	for rule in "west pin in_valid moved" "north pins change order" "not moved down" "standard cells moved, more than" \
	  "changed function" "removed and is not a buffer" "added and is not a buffer"; do \
	  if ! echo "$$out" | grep -q "^MISS.*$$rule"; then echo "revb bad pair: no miss for '$$rule'"; exit 1; fi; \
	done; \
	if ! echo "$$out" | grep -q "^MISS cell c10 changed function"; then echo "revb bad pair: BUFx4f to INVx4 not caught"; exit 1; fi; \
	if echo "$$out" | grep -q "^MISS cell c11 "; then echo "revb bad pair: a flavour change of BUFx6f taken as a miss"; exit 1; fi; \
	if echo "$$out" | grep -q "^MISS cell c12 "; then echo "revb bad pair: HB1xp67 to BUFx2 taken as a miss"; exit 1; fi; \
	if ! echo "$$out" | grep -q "^MISS cell c13 changed function"; then echo "revb bad pair: HB1xp67 to INVx1 not caught"; exit 1; fi; \
	echo "revb bad pair fails as expected"

# route demand by layer from the global route, as a table and a map
.PHONY: route-demand
route-demand: $(FLOW_BUILD)/5_0_groute.odb
	$(FLOW_ENV) REPORT_DB=$(FLOW_BUILD)/5_0_groute.odb REPORT_FILE=$(FLOW_BUILD)/route_demand.txt \
	  $(OPENROAD) scripts/route_demand.tcl
	python3 scripts/route_demand.py $(FLOW_BUILD)/route_demand.txt --png $(FLOW_BUILD)/route_demand.png

# the flow's own static IR estimate (scripts/ir_estimate.tcl), no sign-off figure: by default on the
# final database with the powers of its last sign-off run; IR_GRID=flow/pdn.tcl rebuilds the grid
# first, to judge a grid change on a placement that has been through sign-off's power check
IR_DB ?= $(FLOW_BUILD)/6_final.odb
IR_POWER ?= $(BUILD)/signoff/flow_cache/power/instances.tsv
IR_GRID ?=
.PHONY: ir-estimate
ir-estimate:
	$(FLOW_ENV) IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_GRID=$(IR_GRID) IR_OUT=$(FLOW_BUILD)/ir_estimate \
	  $(OPENROAD) scripts/ir_estimate.tcl

# picture of the routing layers of each revision's final GDS, committed as runs/routed.png and
# runs/routed_revb.png
.PHONY: routed-picture
routed-picture: $(FLOW_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py $(FLOW_BUILD)/6_final.gds runs/routed.png --width 800

.PHONY: routed-picture-revb
routed-picture-revb: $(REVB_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py $(REVB_BUILD)/6_final.gds runs/routed_revb.png --width 800
