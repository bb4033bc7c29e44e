RESULTS := $(BUILD)/results

# cores and memory
# one main job runs at a time on 12 cores, either a flow stage at THREADS=12 (where a detailed
# route peaks at 38 GB of the 47) or a sign-off run at -j 12, and one side job on the other 3
MAIN_CORES ?= 12
SIDE_CORES ?= 3
MAIN_LOCK := $(RESULTS)/main.lock
SIDE_LOCK := $(RESULTS)/side.lock
# a job waiting for a lock holds a make slot, so the slots outnumber the cores
SIGNOFF_MAKE_JOBS ?= 24

# about twice the full sign-off run of run r15 (4 h 48 min)
RUN_TIMEOUT ?= 10h

# steps of a level, before its full run
# a run with --only is no sign-off and partial runs are not combined, so a level's verdict is that
# of its full run, which is not made after a failed step. The timing step (2 h 24 min in run r24)
# would hold back the full run, and the layout step repeats the routing check that took 4.6 h of
# run r15's full run, so both are left out unless SIGNOFF_STEPS names them.
SIGNOFF_STEPS ?= function
STEPS := function timing layout
STEP_CHECKS_function := lock,design,bench,mutants,coverage
STEP_CHECKS_timing := gatesim,logic,timing
STEP_CHECKS_layout := layout,decks
STEP_LOCK_function := $(SIDE_LOCK)
STEP_LOCK_timing := $(SIDE_LOCK)
STEP_LOCK_layout := $(MAIN_LOCK)
STEP_CORES_function := $(SIDE_CORES)
STEP_CORES_timing := $(SIDE_CORES)
STEP_CORES_layout := $(MAIN_CORES)

# levels and their inputs
LEVELS := flow_cache flow_cache_revb
LEVEL_CONFIG_flow_cache := $(CONFIG)
LEVEL_CONFIG_flow_cache_revb := $(CONFIG_REVB)
LEVEL_LAYOUT_flow_cache := $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
# Rev B keeps Rev A's synthesized netlist, and its frozen check reads Rev A's routed database
LEVEL_LAYOUT_flow_cache_revb := $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/5_3_eco.odb $(REVB_BUILD)/6_final.odb $(REVB_BUILD)/6_final.gds
RTL_SOURCES := $(RTL_FILES) $(wildcard models/*.sv)
SIGNOFF_SOURCES := design.json $(RTL_SOURCES) $(BENCH_TB) $(wildcard constraints/*.sdc) \
  signoff/pending $(wildcard tb/pending)

level_inputs = echo $(2); sha256sum $(LEVEL_CONFIG_$(1)) $(LEVEL_CONFIG_$(1):.toml=.limits.toml) $(SIGNOFF_SOURCES) $(3)
# the record check reads the level's rows of runs/signoff.csv
full_inputs = $(call level_inputs,$(1),full,$(LEVEL_LAYOUT_$(1))); grep '^$(1),' runs/signoff.csv || true

# verdict lines
SIGNOFF_LINE := ^SIGNOFF [A-Z]
LEVEL_PASS := ^SIGNOFF PASS( |$$)
STEP_PASS := ^SIGNOFF (PASS|OPEN|PARTIAL)( |$$)
CHECK_LINE := ^([A-Z-]+ )?(PASS|FAIL)$$
CHECK_PASS := PASS$$

# stamp of the inputs, rewritten only when its content changes
define write_stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run under a lock and the time limit, and record the verdict beside the stamp
# $(1) command, $(2) lock, $(3) verdict lines, $(4) passing line, $(5) shell commands after the run
# a run passes on exit 0 with a passing last verdict line
# timeout puts the run in a process group of its own, so that the time limit stops the run's tools
# too, and an interrupt is passed on to that group and leaves no result
define record_run
	@mkdir -p $(RESULTS)
	@$(if $(filter %.result,$^),for step in $(filter %.result,$^); do \
	  grep -qx 'verdict pass' $$step && continue; \
	  printf 'verdict fail\nexit none\nseconds 0\nline not run because %s failed\n' $$(basename $$step .result) > $@; \
	  echo "$(basename $(@F)) not run because $$(basename $$step .result) failed"; \
	  exit 0; \
	done;) \
	exec 9>> $(2); flock 9 || exit 1; \
	echo "$(basename $(@F)) started"; \
	start=$$(date +%s); \
	timeout -k 5m $(RUN_TIMEOUT) $(1) 9>&- > $(basename $@).log 2>&1 & run=$$!; \
	trap 'kill -TERM -- -$$run 2>/dev/null; exit 130' INT TERM HUP; \
	wait $$run; status=$$?; \
	trap - INT TERM HUP; \
	seconds=$$(( $$(date +%s) - start )); \
	flock -u 9; \
	line=$$(grep -E '$(3)' $(basename $@).log | tail -1); \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then line="stopped at the time limit of $(RUN_TIMEOUT)"; fi; \
	verdict=fail; \
	if [ $$status -eq 0 ] && echo "$$line" | grep -qE '$(4)'; then verdict=pass; fi; \
	$(5) \
	printf 'verdict %s\nexit %s\nseconds %s\nline %s\n' $$verdict $$status $$seconds "$${line:-none}" > $@.new && mv $@.new $@; \
	echo "$(basename $(@F)) $$verdict, exit $$status, $$seconds s: $${line:-no verdict line}"
endef

# sign-off levels and their steps
# a full run with SIGNOFF_RECORD is always made, and its stamp is taken again afterwards, so that
# the rows it wrote do not start it again in the next session
define level_rules
$(RESULTS)/$(1)-function.sum: FORCE
	$$(call write_stamp,$$(call level_inputs,$(1),$$(STEP_CHECKS_function)))

$(RESULTS)/$(1)-timing.sum $(RESULTS)/$(1)-layout.sum: $(RESULTS)/$(1)-%.sum: FORCE $$(LEVEL_LAYOUT_$(1))
	$$(call write_stamp,$$(call level_inputs,$(1),$$(STEP_CHECKS_$$*),$$(LEVEL_LAYOUT_$(1))))

$(STEPS:%=$(RESULTS)/$(1)-%.result): $(RESULTS)/$(1)-%.result: $(RESULTS)/$(1)-%.sum
	$$(call record_run,signoff run $$(LEVEL_CONFIG_$(1)) --only $$(STEP_CHECKS_$$*) -j $$(STEP_CORES_$$*) --out $$(BUILD)/signoff/$(1)-$$*,$$(STEP_LOCK_$$*),$$(SIGNOFF_LINE),$$(STEP_PASS))

$(RESULTS)/$(1).sum: FORCE $$(LEVEL_LAYOUT_$(1))
	$$(call write_stamp,$$(call full_inputs,$(1)))

$(RESULTS)/$(1).result: $(RESULTS)/$(1).sum $$(SIGNOFF_STEPS:%=$(RESULTS)/$(1)-%.result) $$(if $$(SIGNOFF_RECORD),FORCE)
	$$(call record_run,signoff run $$(LEVEL_CONFIG_$(1)) -j $$(MAIN_CORES) --out $$(BUILD)/signoff/$(1) $$(SIGNOFF_RECORD),$$(MAIN_LOCK),$$(SIGNOFF_LINE),$$(LEVEL_PASS),$$(if $$(SIGNOFF_RECORD),{ $$(call full_inputs,$(1)); } > $$<;))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# own checks
# make -n runs every line that names $(MAKE), so the checks are called through a copy of it; -o
# holds their databases as they are, so that the call runs the check alone
CHECK_MAKE := $(MAKE)

# $(1) result, $(2) target and its variables, $(3) prerequisites, $(4) built files, $(5) other files, $(6) values
define check_rules
$(RESULTS)/$(1).sum: FORCE $(3)
	$$(call write_stamp,echo $(6); sha256sum $(4) $(5))

$(RESULTS)/$(1).result: $(RESULTS)/$(1).sum
	$$(call record_run,$$(CHECK_MAKE) --no-print-directory -o FORCE $(4:%=-o %) SIGNOFF_SCHEDULE= THREADS=$$(SIDE_CORES) $(2),$$(SIDE_LOCK),$$(CHECK_LINE),$$(CHECK_PASS))
endef

CLOCK_FILES := $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef
LAYOUT_FILES := $(FLOW_BUILD)/5_3_eco.odb
# each revision is shifted on its hand-off netlist, and Rev B keeps Rev A's chains
SCAN_FILES := $(FLOW_BUILD)/handoff/flow_cache.v $(FLOW_BUILD)/scan_chains.json
REVB_SCAN_FILES := $(REVB_BUILD)/handoff/flow_cache.v $(FLOW_BUILD)/scan_chains.json
COMPARE_FILES := $(FLOW_BUILD)/5_3_eco.odb $(REVB_BUILD)/6_final.odb
SCAN_SOURCES := scripts/scan_shift.py tb/scan_shift_tb.sv $(wildcard models/*.sv) flow/test.mk

$(eval $(call check_rules,clock-report,clock-report,$(CLOCK_FILES),$(CLOCK_FILES),scripts/clock_report.tcl scripts/clock_report.py flow/platform.tcl $(SDC_FILE) flow/flow.mk,))
$(eval $(call check_rules,layout-checks,layout-checks,$(LAYOUT_FILES),$(LAYOUT_FILES),scripts/layout_report.tcl scripts/layout_checks.py flow/flow.mk,))
$(eval $(call check_rules,scan-shift,scan-shift,$(SCAN_FILES),$(SCAN_FILES),$(SCAN_SOURCES),))
$(eval $(call check_rules,scan-shift-revb,scan-shift SCAN_NETLIST=$(REVB_BUILD)/handoff/flow_cache.v,revb-handoff $(FLOW_BUILD)/scan_chains.json,$(REVB_SCAN_FILES),$(SCAN_SOURCES),))
$(eval $(call check_rules,four-state,four-state,,,scripts/four_state.py design.json $(RTL_SOURCES) tb/four_state_tb.sv flow/test.mk,))
$(eval $(call check_rules,revb-compare,revb-compare,$(COMPARE_FILES),$(COMPARE_FILES),scripts/revb_report.tcl scripts/revb_compare.py flow/flow.mk,$(REVB_STRIP)))

# order and locks of make signoff
# the early side jobs end before Rev A's detailed route, and Rev B's route waits for Rev A's full
# run and side checks, so that nothing runs beside a route and Rev A's results never wait for Rev B
ifeq ($(SIGNOFF_SCHEDULE),yes)
$(FLOW_BUILD)/%.odb $(REVB_BUILD)/%.odb $(FLOW_BUILD)/handoff/% $(REVB_BUILD)/handoff/%: private OPENROAD := flock $(MAIN_LOCK) $(OPENROAD)
$(FLOW_BUILD)/5_2_route.odb: | $(if $(filter function,$(SIGNOFF_STEPS)),$(LEVELS:%=$(RESULTS)/%-function.result)) \
  $(RESULTS)/four-state.result
$(REVB_BUILD)/5_2_route.odb: | $(RESULTS)/flow_cache.result $(RESULTS)/clock-report.result $(RESULTS)/layout-checks.result \
  $(RESULTS)/scan-shift.result
endif

# results of a make signoff
SIGNOFF_RESULTS := $(SIGNOFF_STEPS:%=flow_cache-%) flow_cache $(SIGNOFF_STEPS:%=flow_cache_revb-%) flow_cache_revb \
  clock-report layout-checks scan-shift scan-shift-revb four-state revb-compare

RESULT_TARGETS := $(sort $(foreach level,$(LEVELS),$(STEPS:%=signoff-$(level)-%)) $(SIGNOFF_RESULTS:%=signoff-%))

.PHONY: signoff-results signoff-handoff signoff-revb-handoff $(RESULT_TARGETS)

signoff-results: signoff-handoff signoff-revb-handoff $(SIGNOFF_RESULTS:%=signoff-%)

signoff-handoff: handoff
	@echo handoff >> $(RESULTS)/reached

signoff-revb-handoff: revb-handoff
	@echo revb-handoff >> $(RESULTS)/reached

$(RESULT_TARGETS): signoff-%: $(RESULTS)/%.result
	@echo $* >> $(RESULTS)/reached

# a result not reached this session, such as one after a failed flow stage, fails the sign-off
define signoff_summary
	@status=0; \
	printf '%-26s %-8s %-6s %-11s %-8s %s\n' result verdict exit time session "verdict line"; \
	for name in handoff revb-handoff $(SIGNOFF_RESULTS); do \
	  result=$(RESULTS)/$$name.result; \
	  if ! grep -qx -- "$$name" $(RESULTS)/reached 2>/dev/null; then \
	    printf '%-26s not reached\n' $$name; status=1; continue; \
	  fi; \
	  [ -e $$result ] || { printf '%-26s made\n' $$name; continue; }; \
	  verdict=$$(sed -n 's/^verdict //p' $$result); \
	  seconds=$$(sed -n 's/^seconds //p' $$result); \
	  line=$$(sed -n 's/^line //p' $$result); \
	  time=$$(printf '%d h %02d min' $$((seconds / 3600)) $$((seconds % 3600 / 60))); \
	  session=reused; [ $$result -nt $(RESULTS)/session ] && session=run; \
	  printf '%-26s %-8s %-6s %-11s %-8s %s\n' $$name $$verdict "$$(sed -n 's/^exit //p' $$result)" "$$time" $$session "$${line%%:*}"; \
	  [ "$$verdict" = pass ] || status=1; \
	done; \
	exit $$status
endef

signoff:
	@mkdir -p $(RESULTS)
	@rm -f $(RESULTS)/reached
	@touch $(RESULTS)/session
	-$(MAKE) --no-print-directory -k -j $(SIGNOFF_MAKE_JOBS) SIGNOFF_SCHEDULE=yes THREADS=$(MAIN_CORES) signoff-results
	$(signoff_summary)
