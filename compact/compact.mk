# trg_deep_compact: the derivative's stages, margin stage, own checks and views, run again under the compact
# level's configuration, flow variants (compact, compact_final), stamps and report folders. make compact-STAGE
# runs deep-STAGE with these settings; the derivative's own results, stamps and layer RC stay untouched.

COMPACT_DIR = build/compact
COMPACT_VARIANT = compact
COMPACT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/trg/$(COMPACT_VARIANT)
COMPACT_FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/trg/compact_final
COMPACT_LAYER_RC = deep/layer_rc.tcl
COMPACT_DESIGN = compact/trg_deep_compact.json
COMPACT_INPUTS = compact/config.mk
COMPACT_VARS = DEEP_VARIANT=$(COMPACT_VARIANT) DEEP_STAMP=compact DEEP_CONFIG=$(CURDIR)/compact/config.mk \
	DEEP_LEVEL_INPUTS="$(COMPACT_INPUTS)" DEEP_LAYER_RC=$(COMPACT_LAYER_RC) DEEP_LAYER_RC_OUT=compact/layer_rc.tcl \
	DEEP_FINAL_VARIANT=compact_final DEEP_FINAL_REPORTS=$(COMPACT_DIR)/final \
	DEEP_CHECK_ODB=$(COMPACT_FINAL_RESULTS)/6_final.odb DEEP_CHECK_DIR=build/checks_compact \
	DEEP_CHECK_PARASITICS=build/signoff/trg_deep_compact/parasitics \
	DEEP_READ_REPORT=$(COMPACT_DIR)/read_paths.rpt DEEP_READ_LOG=$(COMPACT_DIR)/read_paths.log \
	DEEP_GAP_DIR=$(COMPACT_DIR)/gap DEEP_GAP_SPEF=build/signoff/trg_deep_compact/parasitics/slow_1p08V_125C.spef
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_VARS)

COMPACT_STAGES = synth floorplan globalplace place cts grt route margins final
.PHONY: $(addprefix compact-,$(COMPACT_STAGES)) compact-checks compact-check-floorplan compact-check-spares \
	compact-read-paths compact-trunk-widths compact-estimate-gap compact-layer-rc compact-synth-check

$(addprefix compact-,$(COMPACT_STAGES)):
	@mkdir -p $(COMPACT_DIR)
	@$(COMPACT_MAKE) deep-$(patsubst compact-%,%,$@)

# The compact level synthesizes the derivative's sources with the derivative's settings; its netlist must equal
# the derivative's, byte for byte.
compact-synth-check: deep-synth compact-synth
	@mkdir -p $(COMPACT_DIR)
	@deep=$$(md5sum <$(DEEP_RESULTS)/1_2_yosys.v | cut -c1-32); compact=$$(md5sum <$(COMPACT_RESULTS)/1_2_yosys.v | cut -c1-32); \
	echo "synthesized netlist: trg_deep $$deep, trg_deep_compact $$compact" | tee $(COMPACT_DIR)/synth_check.txt; \
	if [ "$$deep" = "$$compact" ]; then echo "synthesized netlist: PASS equal"; \
	else echo "synthesized netlist: FAIL the compact level's netlist differs from the derivative's"; exit 1; fi
	@python3 -c 'import json, sys; deep, compact = (json.load(open(name)) for name in sys.argv[1:]); \
		deep["flow"].pop("config"); compact["flow"].pop("config"); \
		sys.exit(0 if deep == compact else "design file: FAIL $(COMPACT_DESIGN) differs from $(DEEP_DESIGN) beyond its flow configuration")' \
		$(DEEP_DESIGN) $(COMPACT_DESIGN)
	@echo "design file: PASS $(COMPACT_DESIGN) carries the derivative's sources and bench runs"

compact-checks:
	@$(COMPACT_MAKE) deep-checks

compact-check-floorplan:
	@$(COMPACT_MAKE) deep-check-floorplan

compact-check-spares:
	@$(COMPACT_MAKE) check-spares-deep

compact-read-paths:
	@mkdir -p $(COMPACT_DIR)
	@$(COMPACT_MAKE) deep-read-paths

compact-trunk-widths:
	@$(COMPACT_MAKE) deep-trunk-widths

# the estimate gap on the compact level's databases against its own sign-off extraction, and a fit of its own
compact-estimate-gap:
	@$(COMPACT_MAKE) deep-estimate-gap

compact-layer-rc:
	@$(COMPACT_MAKE) deep-layer-rc

# hand-off views, with the derivative's Liberty copy of the macro and both functional constraint files
VIEWS_RESULTS_trg_deep_compact = $(COMPACT_FINAL_RESULTS)
VIEWS_RULES_trg_deep_compact = $(ECO_RULES)

.PHONY: views-trg_deep_compact check-views-trg_deep_compact update-views-trg_deep_compact
views-trg_deep_compact: VIEWS_SRAM_LIB = $(DEEP_CHECK_LIBERTY)
views-trg_deep_compact: VIEWS_FUNC_SDC = $(DEEP_CHECK_FUNC_SDC)
views-trg_deep_compact: eco-kit deep-kit
	$(call views_level,trg_deep_compact)

check-views-trg_deep_compact: VIEWS_SRAM_LIB = $(DEEP_CHECK_LIBERTY)
check-views-trg_deep_compact: VIEWS_FUNC_SDC = $(DEEP_CHECK_FUNC_SDC)
check-views-trg_deep_compact: eco-kit deep-kit
	$(call views_check,trg_deep_compact)

update-views-trg_deep_compact:
	@test -f $(VIEWS_DIR)/trg_deep_compact/trg_top.lef || { echo "$@: run make views-trg_deep_compact first"; exit 1; }
	@mkdir -p views/trg_deep_compact
	cp $(foreach name,trg_top.lef $(VIEWS_LIBERTY),$(VIEWS_DIR)/trg_deep_compact/$(name)) views/trg_deep_compact/

# global-route use by layer and region, and the congestion map, of a routed or globally routed database
ROUTE_USE_ODB ?= $(COMPACT_RESULTS)/5_1_grt.odb
ROUTE_USE_DIR ?= $(COMPACT_DIR)/route_use
.PHONY: route-use
route-use:
	@mkdir -p $(ROUTE_USE_DIR)
	@ODB_FILE=$(ROUTE_USE_ODB) OUT_FILE=$(ROUTE_USE_DIR)/gcells.txt timeout 900 openroad -exit -no_init -threads 1 \
		scripts/route_use.tcl >$(ROUTE_USE_DIR)/route_use.log 2>&1 || { tail -n 5 $(ROUTE_USE_DIR)/route_use.log; exit 1; }
	@python3 scripts/route_use.py $(ROUTE_USE_DIR)/gcells.txt flow/route_layers.tcl $(ROUTE_USE_DIR)/route_use.rpt \
		$(ROUTE_USE_DIR)/congestion.png
