# random power-up values
XINIT_DIR ?= build/xinit
XINIT_JOBS ?= 6
XINIT_SEEDS ?= 1 2 3 4 5 6 7 8
XINIT_TIMEOUT ?= 300
XINIT_COPIES ?= base:design.json eco4:$(ECO4_DESIGN) deep:$(DEEP_DESIGN)
XINIT_RUN = JOBS=$(XINIT_JOBS) RUN_TIMEOUT=$(XINIT_TIMEOUT) scripts/xinit_regression.sh

.PHONY: xinit-regression xinit-fault
xinit-regression: eco4-src deep-src
	@OUT_DIR=$(XINIT_DIR) SEEDS="$(XINIT_SEEDS)" COPIES="$(XINIT_COPIES)" $(XINIT_RUN)

# fault on a copy of the base
# The patched copy runs under the base's design file. The target passes only when a bench run fails, so that a
# patch that breaks the build does not count as caught.
XINIT_FAULT ?= xinit_occurrence_no_reset
XINIT_FAULT_SEEDS ?= 1 2 3
XINIT_FAULT_DIR = $(XINIT_DIR)_fault

xinit-fault:
	@rm -rf $(XINIT_FAULT_DIR) && mkdir -p $(XINIT_FAULT_DIR)/src && cp -r rtl model tb $(XINIT_FAULT_DIR)/src/ && \
		patch -d $(XINIT_FAULT_DIR)/src -p1 -s --no-backup-if-mismatch <tests/faults/$(XINIT_FAULT).patch
	@OUT_DIR=$(XINIT_FAULT_DIR)/run SEEDS="$(XINIT_FAULT_SEEDS)" COPIES="fault:design.json:$(XINIT_FAULT_DIR)/src" \
		$(XINIT_RUN) >$(XINIT_FAULT_DIR)/regression.log 2>&1; status=$$?; \
	cat $(XINIT_FAULT_DIR)/regression.log; \
	if [ $$status -ne 0 ] && grep -q '^xinit regression: FAIL' $(XINIT_FAULT_DIR)/regression.log && \
		! grep -q 'does not build' $(XINIT_FAULT_DIR)/regression.log; then \
		echo "xinit fault $(XINIT_FAULT): PASS the regression fails on it"; \
	else \
		echo "xinit fault $(XINIT_FAULT): FAIL the regression does not catch it"; exit 1; \
	fi
