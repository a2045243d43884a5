FLOW_WORK ?= build/flow
CONFIG = $(CURDIR)/flow/config.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_WORK)
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/trg/base
STAMPS = $(FLOW_WORK)/stamps

ifeq ($(origin DESIGN_FILES),undefined)
  DESIGN_FILES := $(shell python3 -c \
    'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif
ORFS += VERILOG_FILES="$(abspath $(DESIGN_FILES))"

SYNTH_INPUTS = $(DESIGN_FILES) design.json flow/config.mk flow/synth_units.tcl constraints/trg_func.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan_post.tcl flow/ties.tcl flow/pins.tcl flow/tracks.tcl \
	flow/route_layers.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/pdn_checks.tcl flow/scan_replace.tcl
GLOBAL_PLACE_INPUTS = flow/config.mk flow/place_skip_io_post.tcl flow/place_checks.tcl flow/scan_stitch.tcl \
	constraints/trg_func.sdc constraints/trg_shift.sdc
PLACE_INPUTS = flow/config.mk
CTS_INPUTS = flow/cts.mk flow/cts.tcl flow/cts_post.tcl constraints/trg_func.sdc
GRT_INPUTS = flow/route.mk flow/global_route.tcl flow/global_route_post.tcl
ROUTE_INPUTS = flow/route.mk
FINAL_INPUTS = flow/route.mk

# A stage runs again when the digest of its inputs, the stage before included, differs from its stamp, whatever
# the files' dates. Arguments: stage, stage before, inputs, database, ORFS steps.
define stage
	@mkdir -p $(STAMPS)
	@digest=$$( (echo $(3); cat $(if $(2),$(STAMPS)/$(2)) $(wildcard $(3))) 2>/dev/null | sha256sum | cut -c1-64); \
	if [ -f $(RESULTS)/$(4) ] && [ "$$digest" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $(STAMPS)/$(1) && $(ORFS) $(5) && echo $$digest > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan globalplace place cts grt route final ci signoff clean

synth:
	@test -n "$(strip $(DESIGN_FILES))" || { echo "no design files: design.json lists none"; exit 1; }
	@rm -f $(RESULTS)/clock_period.txt
	$(call stage,synth,,$(SYNTH_INPUTS),1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),2_floorplan.odb,do-floorplan)

globalplace: floorplan
	$(call stage,globalplace,floorplan,$(GLOBAL_PLACE_INPUTS),3_3_place_gp.odb, \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: globalplace
	$(call stage,place,globalplace,$(PLACE_INPUTS),3_place.odb, \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call stage,cts,place,$(CTS_INPUTS),4_cts.odb,do-4_1_cts do-4_cts)

grt: cts
	$(call stage,grt,cts,$(GRT_INPUTS),5_1_grt.odb,do-5_1_grt)

route: grt
	$(call stage,route,grt,$(ROUTE_INPUTS),5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

final: route
	$(call stage,final,route,$(FINAL_INPUTS),6_final.gds, \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# hand-off views
include flow/views.mk

# kit update and ECO
# The ECO is a flow variant of its own that starts from the base's routed database. A step runs again when the
# digest of its inputs differs from its stamp.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/trg/eco
ECO_DIR = build/eco
ECO_KIT = $(ECO_DIR)/kit
ECO_RULES = $(ECO_KIT)/rcx/IHP_rcx_patterns.rules
KIT_LIBERTY = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C, \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner).lib)
KIT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_LAYER_RC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco RCX_RULES=$(CURDIR)/$(ECO_RULES) LAYER_PARASITICS_FILE=$(CURDIR)/$(ECO_KIT)/setRC.tcl
ECO_OPENROAD = timeout 3600 openroad -exit -no_init -threads $(ECO_THREADS)
ECO_THREADS = 8

# Arguments: step, inputs, commands. The inputs' digest includes the base's final stamp.
define eco_step
	@mkdir -p $(STAMPS)
	@digest=$$( (echo $(2); cat $(STAMPS)/final $(2)) 2>/dev/null | sha256sum | cut -c1-64); \
	if [ "$$digest" = "$$(cat $(STAMPS)/eco_$(1) 2>/dev/null)" ]; then echo "eco $(1): up to date"; \
	else rm -f $(STAMPS)/eco_$(1) && $(3) && echo $$digest > $(STAMPS)/eco_$(1); fi
endef

.PHONY: eco-kit eco-before eco eco-report
eco-kit:
	$(call eco_step,kit,eco/kit_update.py $(KIT_LIBERTY) $(KIT_RULES) $(KIT_LAYER_RC), \
		python3 eco/kit_update.py --liberty $(KIT_LIBERTY) --rules $(KIT_RULES) --layer-rc $(KIT_LAYER_RC) \
		--out $(ECO_KIT))

# what the unchanged base misses under the updated kit, by class, corner and mode
eco-before: final eco-kit
	$(call eco_step,before,scripts/extract.tcl eco/eco_report.tcl scripts/clock_latency.tcl $(ECO_RULES) \
		constraints/trg_func.sdc constraints/trg_shift.sdc, \
		$(MAKE) --no-print-directory eco-report ECO_ODB=$(RESULTS)/6_final.odb ECO_LABEL=before)

# The ECO runs in two sessions: the edits and the route, then fill and a check for open nets. The second writes
# its database before it extracts, because extract_parasitics drops the router's minimum-area patches.
ECO_RUN = $(ECO_ORFS) run ECO_START=$(CURDIR)/$(RESULTS)/6_final.odb ECO_RULES=$(CURDIR)/$(ECO_RULES) \
	ECO_DONT_USE=$(CURDIR)/$(ECO_KIT)/dont_use.txt ECO_SDC=$(CURDIR)/constraints/trg_func.sdc \
	ECO_PARASITICS=$(CURDIR)/$(ECO_DIR)/before/parasitics

eco: eco-before
	$(call eco_step,route,eco/eco.tcl eco/eco_finish.tcl $(ECO_KIT)/dont_use.txt $(ECO_KIT)/setRC.tcl \
		flow/config.mk flow/route.mk $(STAMPS)/eco_before, \
		rm -f $(ECO_RESULTS)/5_eco_route.odb $(ECO_RESULTS)/6_1_fill.odb && \
		$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
		$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish && \
		test -f $(ECO_RESULTS)/6_1_fill.odb && \
		cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
		cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
		cp $(RESULTS)/scan_chains.tsv $(ECO_RESULTS)/scan_chains.tsv && \
		$(ECO_ORFS) do-6_report do-gds)
	$(call eco_step,after,$(STAMPS)/eco_route eco/count_changes.tcl, \
		$(MAKE) --no-print-directory eco-report ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_LABEL=after && \
		FROZEN_ODB=$(RESULTS)/6_final.odb ECO_ODB=$(ECO_RESULTS)/6_final.odb REPORT=$(ECO_DIR)/changes.rpt \
			$(OPENROAD_CHECK) eco/count_changes.tcl >$(ECO_DIR)/changes.log 2>&1; status=$$?; \
		grep '^eco changes' $(ECO_DIR)/changes.log; test $$status -eq 0)

# extraction with the updated rules, then timing by class in both modes, and the clock check at both corners
eco-report:
	@mkdir -p $(ECO_DIR)/$(ECO_LABEL)
	ODB_FILE=$(ECO_ODB) RULES=$(ECO_RULES) OUT_DIR=$(ECO_DIR)/$(ECO_LABEL)/parasitics \
		$(ECO_OPENROAD) scripts/extract.tcl >$(ECO_DIR)/$(ECO_LABEL)/extract.log 2>&1 || \
		{ tail $(ECO_DIR)/$(ECO_LABEL)/extract.log; exit 1; }
	for mode in func shift; do \
		ODB_FILE=$(ECO_ODB) SDC_FILE=constraints/trg_$$mode.sdc PARASITICS=$(ECO_DIR)/$(ECO_LABEL)/parasitics \
		LABEL=$(ECO_LABEL) $(ECO_OPENROAD) eco/eco_report.tcl >$(ECO_DIR)/$(ECO_LABEL)/report_$$mode.log 2>&1 || \
		{ tail $(ECO_DIR)/$(ECO_LABEL)/report_$$mode.log; exit 1; }; \
	done
	grep -h '^$(ECO_LABEL) ' $(ECO_DIR)/$(ECO_LABEL)/report_*.log
	$(MAKE) --no-print-directory check-clock CHECK_ODB=$(ECO_ODB) CHECK_PARASITICS=$(ECO_DIR)/$(ECO_LABEL)/parasitics \
		CHECK_DIR=$(ECO_DIR)/$(ECO_LABEL)/checks

# functional ECO 2
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk
include eco/eco4_checks.mk
include eco/masks.mk
include deep/deep.mk
include compact/compact.mk
include tests/xinit.mk

# continuous integration: function of the base and of the patched copies, the flow through global placement, early
# sign-off of every level and the floorplan check, for the base and for the derivative
ci:
	signoff run signoff/trg.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	signoff run signoff/trg_eco.toml --only lock --out build/signoff/ci_lock_eco
	$(MAKE) eco2-synth
	signoff run signoff/trg_eco2.toml --only lock,design,bench --out build/signoff/ci_function_eco2
	signoff run signoff/trg_eco3.toml --only lock --out build/signoff/ci_lock_eco3
	$(MAKE) eco4-src
	signoff run signoff/trg_eco4.toml --only lock,design,bench --out build/signoff/ci_function_eco4
	$(MAKE) globalplace eco-kit
	signoff run signoff/trg.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early
	signoff run signoff/trg_eco.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early_eco
	signoff run signoff/trg_eco2.toml --early $(ECO2_RESULTS)/1_2_yosys.v --out build/signoff/ci_early_eco2
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl BANNED_FILE=$(CURDIR)/$(ECO_KIT)/dont_use.txt \
		CHECK_ODB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/$(RESULTS)/2_floorplan.sdc
	$(MAKE) deep-src
	signoff run signoff/trg_deep.toml --only lock,design,bench --out build/signoff/ci_function_deep
	$(MAKE) deep-globalplace
	signoff run signoff/trg_deep.toml --early $(DEEP_RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early_deep
	$(MAKE) deep-check-floorplan-placed
	$(MAKE) deep-read-paths DEEP_READ_ODB=$(DEEP_RESULTS)/3_3_place_gp.odb DEEP_READ_TREE=0 \
		DEEP_READ_REPORT=build/deep/read_paths_placed.rpt
	$(MAKE) deep-read-check
	signoff run signoff/trg_deep_compact.toml --only lock,design,bench --out build/signoff/ci_function_compact
	$(MAKE) compact-synth-check compact-globalplace
	signoff run signoff/trg_deep_compact.toml --early $(COMPACT_RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early_compact
	$(COMPACT_MAKE) deep-check-floorplan-placed

# the floorplan check of a derivative level on its globally placed database
.PHONY: deep-check-floorplan-placed
deep-check-floorplan-placed:
	$(DEEP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl BANNED_FILE=$(CURDIR)/$(ECO_KIT)/dont_use.txt \
		CHECK_ODB=$(CURDIR)/$(DEEP_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/$(DEEP_RESULTS)/2_floorplan.sdc \
		CORNER_STRIPS_FREE=1 READ_DATA_MAX_UM=$(DEEP_READ_DATA_MAX_UM)

# own checks
# The clock check takes the sign-off extraction when it is newer than the database, else the flow's own SPEF
# beside the database, and fails without either, because placement estimates read a routed tree wrongly.
CHECK_ODB ?= $(RESULTS)/6_final.odb
CHECK_DIR = build/checks
OPENROAD_CHECK = timeout 1800 openroad -exit -no_init -threads 1
CHECK_LINES = grep -E '^(clock|clk_smp|hclk|hold|banned|  )'
CHECK_PARASITICS ?= build/signoff/trg/parasitics
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
OWN_CHECKS = check-clock check-hold check-scan check-xprop check-floorplan
CLOCK_CHECKS = check-clock-slow-func check-clock-slow-shift check-clock-fast-func check-clock-fast-shift

# every target is run, and the first failure sets the status
run_all = status=0; for target in $(1); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

.PHONY: checks check-clock check-hold check-scan check-xprop check-floorplan
checks:
	@$(call run_all,$(OWN_CHECKS))

check-clock:
	@$(call run_all,$(CLOCK_CHECKS))

check-clock-%:
	@mkdir -p $(CHECK_DIR)
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	case $$corner in slow) signoff_corner=$(SIGNOFF_CORNER_slow) ;; fast) signoff_corner=$(SIGNOFF_CORNER_fast) ;; \
		*) echo "clock tree                   FAIL  unknown corner $$corner"; exit 1 ;; esac; \
	spef=$(CHECK_PARASITICS)/$$signoff_corner.spef; \
	if [ -f $$spef ] && [ $$spef -nt $(CHECK_ODB) ]; then source="sign-off extraction"; \
	else spef=$(basename $(CHECK_ODB)).spef; source="flow extraction"; fi; \
	if [ ! -f $$spef ]; then echo "clock tree                   FAIL  no extracted parasitics for $(CHECK_ODB)"; exit 1; fi; \
	echo "clock tree                   INFO  $$corner $$mode, $$source $$spef"; \
	ODB_FILE=$(CHECK_ODB) CORNER=$$corner SDC_FILE=constraints/trg_$$mode.sdc SPEF_FILE=$$spef \
		LISTED_SINKS="$(CHECK_LISTED_SINKS)" \
		$(OPENROAD_CHECK) scripts/clock_latency.tcl >$(CHECK_DIR)/clock_$*.log 2>&1; status=$$?; \
	$(CHECK_LINES) $(CHECK_DIR)/clock_$*.log; exit $$status

check-hold: eco-kit
	@mkdir -p $(CHECK_DIR)
	@ODB_FILE=$(CHECK_ODB) BANNED_FILE=$(ECO_KIT)/dont_use.txt $(OPENROAD_CHECK) scripts/hold_buffers.tcl >$(CHECK_DIR)/hold.log 2>&1; status=$$?; \
	$(CHECK_LINES) $(CHECK_DIR)/hold.log; exit $$status

check-scan:
	@mkdir -p $(CHECK_DIR)
	@ODB_FILE=$(CHECK_ODB) CHAINS_FILE=$(dir $(CHECK_ODB))scan_chains.tsv OUT_DIR=$(CHECK_DIR)/scan scripts/scan_shift.sh \
		>$(CHECK_DIR)/scan.log 2>&1; status=$$?; cat $(CHECK_DIR)/scan.log; exit $$status

check-xprop:
	@mkdir -p $(CHECK_DIR)
	@OUT_DIR=$(CHECK_DIR)/xprop $(if $(CHECK_RTL_FILES),RTL_FILES="$(CHECK_RTL_FILES)") scripts/reset_xprop.sh \
		>$(CHECK_DIR)/xprop.log 2>&1; status=$$?; \
	cat $(CHECK_DIR)/xprop.log; exit $$status

check-floorplan: eco-kit
	@mkdir -p $(CHECK_DIR)
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_ODB=$(abspath $(CHECK_ODB)) \
		BANNED_FILE=$(CURDIR)/$(ECO_KIT)/dont_use.txt $(if $(CHECK_ECO_FLOPS),ECO_FLOPS="$(CHECK_ECO_FLOPS)") \
		>$(CHECK_DIR)/floorplan.log 2>&1; status=$$?; \
	grep -E '^[^ ].{27} (PASS|FAIL|INFO)  |^check_floorplan' $(CHECK_DIR)/floorplan.log; exit $$status

# full sign-off of every level from a clean build: the flow, the ECOs, the derivative and the views, then the command on each level,
# the own checks on each database and the check of each level's committed timing views, every one of them run
SIGNOFF_FLAGS = $(if $(RELEASE),--release)
SIGNOFF_CORES = 4
SIGNOFF_LEVELS = trg trg_eco trg_eco2 trg_eco3 trg_eco4 trg_deep trg_deep_compact
# The released levels build one after the other, since each starts from the one before, and each level's sign-off
# starts as soon as its views are written, beside the next level's build. The derivative builds and is signed off
# beside them from its own synthesis, and the compact level builds beside the derivative's sign-off. The kits and the derivative's sources are made first, so that the two
# branches share nothing that either writes. Neither branch passes -j on: the flow's own targets (do-6_report
# do-gds) must run one after the other.
# Under make -n, a recipe line that names $(MAKE) still runs, and several stage recipes below run commands on
# such lines. A dry run of signoff therefore only lists the targets that it would make, and runs nothing.
SIGNOFF_RUN = signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/$$level \
	>build/signoff_$$level.log 2>&1
ifneq (,$(findstring n,$(firstword -$(MAKEFLAGS))))
signoff:
	@echo "make -n signoff: dry run, nothing is built or checked. make signoff would remove $(FLOW_WORK) and the"
	@echo "level folders, make eco-kit deep-kit deep-src, then signoff-released and signoff-deep side by side"
	@echo "(each level built, then signed off beside the next build: $(SIGNOFF_LEVELS)), then signoff-checks."
	@echo "signoff-deep builds trg_deep_compact beside the sign-off of trg_deep."
else
signoff:
	rm -rf $(FLOW_WORK) build/eco build/eco2 build/eco3 build/eco4 build/deep build/views build/checks build/checks_eco \
		build/checks_eco2 build/checks_eco3 build/checks_eco4 build/checks_deep build/compact build/checks_compact \
		build/signoff_*.log
	$(MAKE) eco-kit deep-kit deep-src
	status=0; \
	$(MAKE) signoff-deep >build/signoff_branch_deep.log 2>&1 & deep=$$!; \
	$(MAKE) signoff-released || status=1; \
	wait $$deep || { status=1; tail -n 30 build/signoff_branch_deep.log; }; \
	for level in $(SIGNOFF_LEVELS); do echo "$$level: $$(tail -n 1 build/signoff_$$level.log 2>/dev/null)"; done; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status
endif

.PHONY: signoff-released signoff-deep signoff-checks
# Each level is built with its views, and its sign-off starts in the background; a failed build stops the branch.
signoff-released:
	status=0; pids=; \
	for step in final:trg eco:trg_eco eco2:trg_eco2 eco3:trg_eco3 eco4:trg_eco4; do \
		target=$${step%%:*}; level=$${step##*:}; \
		$(MAKE) $$target && $(MAKE) views-$$level || { status=1; break; }; \
		$(SIGNOFF_RUN) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

signoff-deep:
	$(MAKE) deep-final
	$(MAKE) views-trg_deep
	status=0; \
	level=trg_deep; $(SIGNOFF_RUN) & deep=$$!; \
	{ $(MAKE) compact-synth-check compact-final && $(MAKE) views-trg_deep_compact && \
		level=trg_deep_compact && $(SIGNOFF_RUN); } || status=1; \
	wait $$deep || status=1; \
	exit $$status

# every own check runs, and the target fails if any failed
signoff-checks:
	status=0; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_PARASITICS=build/signoff/trg_eco/parasitics \
		CHECK_DIR=build/checks_eco || status=1; \
	$(MAKE) checks CHECK_ODB=$(ECO2_RESULTS)/6_final.odb CHECK_PARASITICS=build/signoff/trg_eco2/parasitics \
		CHECK_DIR=build/checks_eco2 CHECK_RTL_FILES="$(ECO2_FILES)" CHECK_LISTED_SINKS="$(ECO2_NEW_SINKS)" \
		CHECK_ECO_FLOPS="$(ECO2_NEW_SINKS)" \
		|| status=1; \
	$(MAKE) checks check-spares CHECK_ODB=$(ECO3_OUT)/6_final.odb CHECK_PARASITICS=build/signoff/trg_eco3/parasitics \
		CHECK_DIR=build/checks_eco3 CHECK_RTL_FILES="$(ECO2_FILES)" CHECK_LISTED_SINKS="$(ECO3_SPARES)" \
		CHECK_ECO_FLOPS="$(ECO2_NEW_SINKS) $(ECO3_SPARES)" \
		|| status=1; \
	$(MAKE) checks check-spares check-xprop-netlist CHECK_ODB=$(ECO4_OUT)/6_final.odb \
		CHECK_PARASITICS=build/signoff/trg_eco4/parasitics CHECK_DIR=build/checks_eco4 CHECK_RTL_FILES="$(ECO4_FILES)" \
		CHECK_LISTED_SINKS="$(ECO3_SPARES)" CHECK_ECO_FLOPS="$(ECO2_NEW_SINKS) $(ECO3_SPARES)" \
		USED_SPARES=$(ECO4_TABLE) || status=1; \
	for corner in $(SIGNOFF_CORNER_slow) $(SIGNOFF_CORNER_fast); do \
		$(MAKE) check-clock-coupling COUPLING_CORNER=$$corner CHECK_PARASITICS=build/signoff/trg_eco4/parasitics \
			CHECK_DIR=build/checks_eco4 || status=1; \
	done; \
	$(MAKE) mask-list MASK_FROM=$(ECO3_OUT)/6_final.gds MASK_TO=$(ECO4_OUT)/6_final.gds \
		MASK_REPORT=build/checks_eco4/masks.rpt MASK_ALLOWED="$(ECO4_MASKS)" || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) check-views-trg_deep || status=1; \
	$(MAKE) deep-checks || status=1; \
	$(MAKE) deep-read-paths || status=1; \
	$(MAKE) deep-read-check || status=1; \
	$(MAKE) deep-trunk-widths || status=1; \
	$(MAKE) check-views-trg_deep_compact || status=1; \
	$(MAKE) compact-synth-check || status=1; \
	$(MAKE) compact-checks || status=1; \
	$(MAKE) compact-read-paths || status=1; \
	$(MAKE) compact-trunk-widths || status=1; \
	$(MAKE) xinit-regression || status=1; \
	$(MAKE) xinit-fault || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_WORK)
