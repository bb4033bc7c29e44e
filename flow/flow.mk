FLOW_BUILD := $(BUILD)/flow_cache
THREADS ?= 4

# synthesis
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# floorplan
# CELL_GROWTH is the placed cell area over the synthesized area at scan size, from the last placement
UTILIZATION ?= 50
CELL_GROWTH ?= 1.15

# placement
SDC_FILE := constraints/func.sdc
PLACE_DENSITY ?= 0.60
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

FLOW_ENV := BUILD_DIR=$(FLOW_BUILD) FLOW_DIR=flow THREADS=$(THREADS) \
  CELL_GROWTH=$(CELL_GROWTH) UTILIZATION=$(UTILIZATION) SDC_FILE=$(SDC_FILE) \
  PLACE_DENSITY=$(PLACE_DENSITY) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: synth floorplan place place-ci check-floorplan check-floorplan-bad FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_3_pdn.odb
place: $(FLOW_BUILD)/3_place.odb
place-ci: $(FLOW_BUILD)/3_1_gplace.odb

# the checkout is laid anew each session, so a stage follows a checksum of its inputs, rewritten only when it changes
define content_stamp
	@mkdir -p $(FLOW_BUILD)
	@{ echo $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/synth.sum: FORCE
	$(call content_stamp,$(RTL_FILES) flow/synth.tcl flow/abc_speed.script flow/clock_gate_map.v,$(RTL_FILES))

$(FLOW_BUILD)/floorplan.sum: FORCE
	$(call content_stamp,flow/platform.tcl flow/floorplan.tcl,$(UTILIZATION) $(CELL_GROWTH))

$(FLOW_BUILD)/scan.sum: FORCE
	$(call content_stamp,flow/scan_swap.tcl,)

$(FLOW_BUILD)/pdn.sum: FORCE
	$(call content_stamp,flow/pdn.tcl,)

$(FLOW_BUILD)/gplace.sum: FORCE
	$(call content_stamp,flow/global_place.tcl flow/place_checks.tcl $(SDC_FILE),$(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(FLOW_BUILD)/place.sum: FORCE
	$(call content_stamp,flow/place.tcl $(SDC_FILE),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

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

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_1_gplace.odb $(FLOW_BUILD)/place.sum
	$(FLOW_ENV) PLACE_STOP=none $(OPENROAD) -log $(FLOW_BUILD)/3_place.log flow/place.tcl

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
