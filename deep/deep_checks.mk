# own checks of the deep-history derivative

DEEP_CHECK_ODB ?= $(DEEP_RESULTS)/6_final.odb
DEEP_CHECK_CHAINS ?= $(dir $(DEEP_CHECK_ODB))scan_chains.tsv
DEEP_CHECK_DIR = build/checks_deep

.PHONY: check-spares-deep

# The derivative has no corner islands, its gap islands carry hclk and clk_smp flops, and its spare flops are
# clocked by the flow's own tree, so the set has no clock leaf.
check-spares-deep: eco-kit
	@mkdir -p $(DEEP_CHECK_DIR)
	@ODB_FILE=$(DEEP_CHECK_ODB) SDC_FILE="constraints/trg_func.sdc constraints/trg_deep_func.sdc" \
		BANNED_FILE=$(ECO_KIT)/dont_use.txt CHAINS_FILE=$(DEEP_CHECK_CHAINS) REPORT=$(DEEP_CHECK_DIR)/spares.rpt \
		SPARE_SRAM=$(DEEP_SRAM) SPARE_CORNER_ISLANDS=0 SPARE_GAP_CLOCKS="hclk clk_smp" SPARE_CLOCK_LEAVES=0 \
		$(OPENROAD_CHECK) scripts/check_spares.tcl >$(DEEP_CHECK_DIR)/spares.log 2>&1; status=$$?; \
	grep -E '^[^ ].{27} (PASS|FAIL|INFO)  |^  [^ ]|^check_spares' $(DEEP_CHECK_DIR)/spares.log; \
	grep -q '^check_spares: ' $(DEEP_CHECK_DIR)/spares.log || \
		{ echo "spare cells                  FAIL  the check stopped, see $(DEEP_CHECK_DIR)/spares.log"; status=1; }; \
	exit $$status
