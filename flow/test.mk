.PHONY: scan-shift scan-shift-bad scan-stitch-bad scan-reorder-bad four-state four-state-bad

$(FLOW_BUILD)/3_2_stitch.v: $(FLOW_BUILD)/3_2_stitch.odb ;
# the tree stage re-orders the chains and writes the chain list again
$(FLOW_BUILD)/4_cts.v $(FLOW_BUILD)/scan_chains.json: $(FLOW_BUILD)/4_cts.odb ;

# scan shift through every chain, on the hand-off netlist unless told otherwise
# The tree stage writes the last chain list. The global-route repair and the ECO stage then add
# delay cells and hold buffers on the scan nets but keep the order.
SCAN_NETLIST ?= $(FLOW_BUILD)/handoff/flow_cache.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.json
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) --work $(BUILD)/scan_shift --threads $(THREADS)

# two swapped SI connections in chain 5 must fail that chain alone
scan-shift-bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(BUILD)/scan_shift_bad
	@out=$(BUILD)/scan_shift_bad/result.txt; \
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) --work $(BUILD)/scan_shift_bad \
	  --threads $(THREADS) --swap-si 5:100 > $$out; status=$$?; \
	cat $$out; \
	if [ $$status -ne 1 ] || [ "$$(tail -1 $$out)" != "FAIL" ]; then echo "broken chain: exit $$status, expected 1"; exit 1; fi; \
	if [ "$$(grep -c FAILED $$out)" != 1 ] || ! grep -q "^chain  5 .*FAILED" $$out; then echo "broken chain: expected chain 5 alone to fail"; exit 1; fi; \
	echo "broken chain fails as expected"

# each chain rule must stop the stitch when the fault file breaks it
scan-stitch-bad: $(FLOW_BUILD)/3_1_gplace.odb
	@mkdir -p $(BUILD)/scan_stitch_bad
	@rm -f $(BUILD)/scan_stitch_bad/3_2_stitch.odb
	@out=$(BUILD)/scan_stitch_bad/result.txt; \
	$(FLOW_ENV) BUILD_DIR=$(BUILD)/scan_stitch_bad IN_DB=$(FLOW_BUILD)/3_1_gplace.odb \
	  SCAN_FAULTS=tests/cases/scan_stitch_faults.tcl $(OPENROAD) flow/scan_stitch.tcl > $$out 2>&1; status=$$?; \
	grep "FAIL" $$out; \
	if [ $$status -ne 1 ]; then echo "stitch faults: exit $$status, expected 1"; exit 1; fi; \
	for rule in "in no chain" "differ by more than one" "clocked by clk and hclk" "ends on synchronizer first stage"; do \
	  if ! grep -q "$$rule" $$out; then echo "stitch faults: no failure for '$$rule'"; exit 1; fi; \
	done; \
	if [ -e $(BUILD)/scan_stitch_bad/3_2_stitch.odb ]; then echo "stitch faults: database written"; exit 1; fi; \
	echo "stitch faults fail as expected"

# each chain rule must stop the re-order when the fault file breaks it
scan-reorder-bad: $(FLOW_BUILD)/3_2_stitch.odb
	@mkdir -p $(BUILD)/scan_reorder_bad
	@rm -f $(BUILD)/scan_reorder_bad/4_1_reorder.odb $(BUILD)/scan_reorder_bad/scan_chains.json
	@out=$(BUILD)/scan_reorder_bad/result.txt; \
	$(FLOW_ENV) BUILD_DIR=$(BUILD)/scan_reorder_bad IN_DB=$(FLOW_BUILD)/3_2_stitch.odb \
	  SCAN_REORDER_FAULTS=tests/cases/scan_reorder_faults.tcl $(OPENROAD) tests/cases/scan_reorder_bad.tcl > $$out 2>&1; status=$$?; \
	grep "FAIL" $$out; \
	if [ $$status -ne 1 ]; then echo "reorder faults: exit $$status, expected 1"; exit 1; fi; \
	for rule in "in no chain" "differ by more than one" "clocked by clk and hclk" "ends on synchronizer first stage" \
	  "no longer feeds"; do \
	  if ! grep -q "$$rule" $$out; then echo "reorder faults: no failure for '$$rule'"; exit 1; fi; \
	done; \
	for file in 4_1_reorder.odb scan_chains.json; do \
	  if [ -e $(BUILD)/scan_reorder_bad/$$file ]; then echo "reorder faults: $$file written"; exit 1; fi; \
	done; \
	echo "reorder faults fail as expected"

# four-state reset simulation of the RTL
four-state:
	python3 scripts/four_state.py --work $(BUILD)/four_state

# an unknown in_valid must reach the checked outputs
four-state-bad:
	@mkdir -p $(BUILD)/four_state_bad
	@out=$(BUILD)/four_state_bad/result.txt; \
	python3 scripts/four_state.py --work $(BUILD)/four_state_bad --fault in_valid > $$out; status=$$?; \
	head -5 $$out; \
	if [ $$status -ne 1 ] || ! grep -q "unknown at" $$out; then echo "unknown in_valid: exit $$status, expected 1 with unknown outputs"; exit 1; fi; \
	echo "unknown in_valid fails as expected"
