# own checks and hand-off views of the deep-history derivative
# The released scripts run on the margin stage's final database with the 1024x32 macro, its Liberty copy from
# make deep-kit, and the base's functional constraints followed by the derivative's.

DEEP_CHECK_ODB = $(FLOW_WORK)/results/ihp-sg13g2/trg/deep_final/6_final.odb
DEEP_CHECK_DIR = build/checks_deep
DEEP_CHECK_PARASITICS = build/signoff/trg_deep/parasitics
DEEP_CHECK_FUNC_SDC = constraints/trg_func.sdc constraints/trg_deep_func.sdc
DEEP_CHECK_SRAM = $(DEEP_SRAM)
DEEP_CHECK_LIBERTY = $(DEEP_KIT)/$(DEEP_CHECK_SRAM)
DEEP_CHECK_BLACK_BOX = tests/models/sram_1024x32_black_box.v
DEEP_OWN_CHECKS = deep-check-clock deep-check-hold deep-check-scan deep-check-xprop deep-check-xprop-netlist \
	deep-check-floorplan check-spares-deep
DEEP_ON_DATABASE = CHECK_ODB=$(DEEP_CHECK_ODB) CHECK_DIR=$(DEEP_CHECK_DIR)

.PHONY: deep-checks deep-check-clock deep-check-hold deep-check-scan deep-check-xprop deep-check-xprop-netlist \
	deep-check-floorplan check-spares-deep views-trg_deep

deep-checks:
	@$(call run_all,$(DEEP_OWN_CHECKS))

deep-check-clock:
	@$(call run_all,$(addprefix deep-,$(CLOCK_CHECKS)))

# The sign-off extraction is taken when it is newer than the database, else the flow's SPEF beside it, as for
# the released levels.
deep-check-clock-%: deep-kit
	@mkdir -p $(DEEP_CHECK_DIR)
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	case $$corner in slow) signoff_corner=$(SIGNOFF_CORNER_slow) ;; fast) signoff_corner=$(SIGNOFF_CORNER_fast) ;; \
		*) echo "clock tree                   FAIL  unknown corner $$corner"; exit 1 ;; esac; \
	case $$mode in func) sdc="$(DEEP_CHECK_FUNC_SDC)" ;; shift) sdc=constraints/trg_shift.sdc ;; \
		*) echo "clock tree                   FAIL  unknown mode $$mode"; exit 1 ;; esac; \
	spef=$(DEEP_CHECK_PARASITICS)/$$signoff_corner.spef; \
	if [ -f $$spef ] && [ $$spef -nt $(DEEP_CHECK_ODB) ]; then source="sign-off extraction"; \
	else spef=$(basename $(DEEP_CHECK_ODB)).spef; source="flow extraction"; fi; \
	if [ ! -f $$spef ]; then echo "clock tree                   FAIL  no extracted parasitics for $(DEEP_CHECK_ODB)"; exit 1; fi; \
	echo "clock tree                   INFO  $$corner $$mode, $$source $$spef"; \
	ODB_FILE=$(DEEP_CHECK_ODB) CORNER=$$corner SDC_FILE="$$sdc" SPEF_FILE=$$spef \
		TRG_SRAM=$(DEEP_CHECK_SRAM) SRAM_LIBERTY=$(DEEP_CHECK_LIBERTY) \
		$(OPENROAD_CHECK) scripts/clock_latency.tcl >$(DEEP_CHECK_DIR)/clock_$*.log 2>&1; status=$$?; \
	$(CHECK_LINES) $(DEEP_CHECK_DIR)/clock_$*.log; exit $$status

deep-check-hold:
	@$(MAKE) --no-print-directory check-hold $(DEEP_ON_DATABASE)

deep-check-scan:
	@SRAM_BLACK_BOX=$(DEEP_CHECK_BLACK_BOX) $(MAKE) --no-print-directory check-scan $(DEEP_ON_DATABASE)

deep-check-xprop: deep-src
	@TRG_SRAM=$(DEEP_CHECK_SRAM) $(MAKE) --no-print-directory check-xprop CHECK_DIR=$(DEEP_CHECK_DIR) \
		CHECK_RTL_FILES="$(DEEP_FILES)"

deep-check-xprop-netlist:
	@TRG_SRAM=$(DEEP_CHECK_SRAM) $(MAKE) --no-print-directory check-xprop-netlist $(DEEP_ON_DATABASE)

# The read data registers stand beside their A_DOUT pins (deep/read_data.tcl): two rows outside the 10 um
# keep-out put them up to about 20 um from the pin, and legalization moves some further.
DEEP_READ_DATA_MAX_UM = 60

# The floorplan check reads the derivative's flow settings. Its log stays with the other checks, out of the
# flow's own log folder.
deep-check-floorplan: eco-kit deep-kit
	@mkdir -p $(DEEP_CHECK_DIR)
	@$(DEEP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_ODB=$(abspath $(DEEP_CHECK_ODB)) \
		BANNED_FILE=$(CURDIR)/$(ECO_KIT)/dont_use.txt LOG_DIR=$(abspath $(DEEP_CHECK_DIR)) CORNER_STRIPS_FREE=1 \
		READ_DATA_MAX_UM=$(DEEP_READ_DATA_MAX_UM) \
		RUN_LOG_NAME_STEM=floorplan_run >$(DEEP_CHECK_DIR)/floorplan.log 2>&1; status=$$?; \
	grep -E '^[^ ].{27} (PASS|FAIL|INFO)  |^check_floorplan' $(DEEP_CHECK_DIR)/floorplan.log; exit $$status

# The derivative has no corner islands, its gap islands carry hclk and clk_smp flops, and its spare flops are
# clocked by the flow's own tree, so the set has no clock leaf.
check-spares-deep: eco-kit
	@mkdir -p $(DEEP_CHECK_DIR)
	@ODB_FILE=$(DEEP_CHECK_ODB) SDC_FILE="constraints/trg_func.sdc constraints/trg_deep_func.sdc" \
		BANNED_FILE=$(ECO_KIT)/dont_use.txt CHAINS_FILE=$(dir $(DEEP_CHECK_ODB))scan_chains.tsv \
		REPORT=$(DEEP_CHECK_DIR)/spares.rpt \
		SPARE_SRAM=$(DEEP_SRAM) SPARE_CORNER_ISLANDS=0 SPARE_GAP_CLOCKS="hclk clk_smp" SPARE_CLOCK_LEAVES=0 \
		$(OPENROAD_CHECK) scripts/check_spares.tcl >$(DEEP_CHECK_DIR)/spares.log 2>&1; status=$$?; \
	grep -E '^[^ ].{27} (PASS|FAIL|INFO)  |^  [^ ]|^check_spares' $(DEEP_CHECK_DIR)/spares.log; \
	grep -q '^check_spares: ' $(DEEP_CHECK_DIR)/spares.log || \
		{ echo "spare cells                  FAIL  the check stopped, see $(DEEP_CHECK_DIR)/spares.log"; status=1; }; \
	exit $$status

# hand-off views
# The released recipe with the derivative's Liberty copy of the macro and both functional constraint files.
VIEWS_RESULTS_trg_deep = $(FLOW_WORK)/results/ihp-sg13g2/trg/deep_final
VIEWS_RULES_trg_deep = $(ECO_RULES)

views-trg_deep: VIEWS_SRAM_LIB = $(DEEP_CHECK_LIBERTY)
views-trg_deep: VIEWS_FUNC_SDC = $(DEEP_CHECK_FUNC_SDC)
views-trg_deep: eco-kit deep-kit
	$(call views_level,trg_deep)

# every port arc of the committed views against flat timing of the database, as for the released levels
.PHONY: check-views-trg_deep
check-views-trg_deep: VIEWS_SRAM_LIB = $(DEEP_CHECK_LIBERTY)
check-views-trg_deep: VIEWS_FUNC_SDC = $(DEEP_CHECK_FUNC_SDC)
check-views-trg_deep: eco-kit deep-kit
	$(call views_check,trg_deep)

# The committed views change only by this target, as for the released levels.
.PHONY: update-views-trg_deep
update-views-trg_deep:
	@test -f $(VIEWS_DIR)/trg_deep/trg_top.lef || { echo "$@: run make views-trg_deep first"; exit 1; }
	@mkdir -p views/trg_deep
	cp $(foreach name,trg_top.lef $(VIEWS_LIBERTY),$(VIEWS_DIR)/trg_deep/$(name)) views/trg_deep/
