# deep-history derivative: the function of trg_eco4 on 1024x32 rings, built from RTL to GDS in its own outline
# The released rtl/, model/ and tb/ stay as they are. The derivative's sources are a copy in build/deep/src with
# the pulse-width, polarity and depth patches applied, made again whenever a patch or a released source changes.

DEEP_DIR = build/deep
DEEP_SRC = $(DEEP_DIR)/src
DEEP_PATCHES = $(ECO4_PATCHES) deep/depth_rtl.patch deep/depth_bench.patch
DEEP_DESIGN = deep/trg_deep.json
DEEP_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DEEP_DESIGN)"))["files"]))' 2>/dev/null)

# Arguments: step, inputs, commands.
define deep_step
	@mkdir -p $(STAMPS)
	@digest=$$( (echo $(2); cat $(2)) 2>/dev/null | sha256sum | cut -c1-64); \
	if [ "$$digest" = "$$(cat $(STAMPS)/deep_$(1) 2>/dev/null)" ]; then echo "deep $(1): up to date"; \
	else rm -f $(STAMPS)/deep_$(1) && $(3) && echo $$digest > $(STAMPS)/deep_$(1); fi
endef

.PHONY: deep-src
deep-src:
	$(call deep_step,src,$(DEEP_PATCHES) $(ECO2_SOURCES), \
		rm -rf $(DEEP_SRC) && mkdir -p $(DEEP_SRC) && cp -r rtl model tb $(DEEP_SRC)/ && \
		for patch in $(DEEP_PATCHES); do patch -d $(DEEP_SRC) -p1 --no-backup-if-mismatch -s <$$patch || exit 1; done)

# flow
# The derivative runs the base's flow scripts under its own configuration, in the flow variant deep, through
# detailed routing. A stage runs again when the digest of its inputs, the stage before included, differs from its
# stamp.
# The compact level runs these stages again with its own configuration, variant, stamps and layer RC
# (compact/compact.mk); DEEP_LEVEL_INPUTS then adds its own files to every stage's digest.
DEEP_CONFIG = $(CURDIR)/deep/config.mk
DEEP_VARIANT = deep
DEEP_STAMP = deep
DEEP_LEVEL_INPUTS =
DEEP_LAYER_RC = deep/layer_rc.tcl
DEEP_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/trg/$(DEEP_VARIANT)
DEEP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DEEP_CONFIG) \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=$(DEEP_VARIANT) VERILOG_FILES="$(abspath $(DEEP_FILES))"
override DEEP_KIT = $(DEEP_DIR)/kit
DEEP_SRAM = RM_IHPSG13_1P_1024x32_c2_bm_bist
DEEP_SRAM_LIBERTY = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C, \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(DEEP_SRAM)_$(corner).lib)

DEEP_SYNTH_INPUTS = $(DEEP_FILES) $(DEEP_DESIGN) deep/config.mk flow/config.mk flow/synth_units.tcl \
	deep/flow_func.sdc constraints/trg_func.sdc constraints/trg_deep_func.sdc $(wildcard $(DEEP_KIT)/*.lib) \
	$(ECO_KIT)/dont_use.txt $(DEEP_LAYER_RC) $(DEEP_LEVEL_INPUTS)
DEEP_FLOORPLAN_INPUTS = deep/config.mk deep/macros.tcl $(FLOORPLAN_INPUTS) $(DEEP_LEVEL_INPUTS)
DEEP_GLOBAL_PLACE_INPUTS = deep/config.mk deep/place_skip_io_post.tcl deep/read_data.tcl deep/spares.tcl deep/place_pre.tcl \
	deep/place_post.tcl $(GLOBAL_PLACE_INPUTS) \
	deep/flow_func.sdc constraints/trg_deep_func.sdc $(DEEP_LEVEL_INPUTS)
DEEP_PLACE_INPUTS = deep/config.mk deep/resize_post.tcl $(PLACE_INPUTS) $(DEEP_LEVEL_INPUTS)
DEEP_CTS_INPUTS = deep/config.mk $(CTS_INPUTS) constraints/trg_deep_func.sdc $(DEEP_LEVEL_INPUTS)
DEEP_GRT_INPUTS = deep/config.mk $(GRT_INPUTS) $(DEEP_LEVEL_INPUTS)
DEEP_ROUTE_INPUTS = deep/config.mk $(ROUTE_INPUTS) $(DEEP_LEVEL_INPUTS)

# Arguments: stage, stage before, inputs, database, ORFS steps.
define deep_stage
	@mkdir -p $(STAMPS)
	@digest=$$( (echo $(3); cat $(if $(2),$(STAMPS)/$(DEEP_STAMP)_$(2)) $(wildcard $(3))) 2>/dev/null | sha256sum | cut -c1-64); \
	if [ -f $(DEEP_RESULTS)/$(4) ] && [ "$$digest" = "$$(cat $(STAMPS)/$(DEEP_STAMP)_$(1) 2>/dev/null)" ]; then \
		echo "$(DEEP_STAMP) $(1): up to date"; \
	else \
		rm -f $(STAMPS)/$(DEEP_STAMP)_$(1) && $(DEEP_ORFS) $(5) && echo $$digest > $(STAMPS)/$(DEEP_STAMP)_$(1); \
	fi
endef

.PHONY: deep-kit deep-synth deep-floorplan deep-globalplace deep-place deep-cts deep-grt deep-route

# the macro's views with tighter input slew limits
deep-kit:
	$(call deep_step,kit,deep/sram_liberty.py $(DEEP_SRAM_LIBERTY), \
		python3 deep/sram_liberty.py --liberty $(DEEP_SRAM_LIBERTY) --out $(DEEP_KIT))

# The base's synthesis script and settings, with the dont-use list checked to hold the updated kit's banned cells.
deep-synth: deep-src deep-kit eco-kit
	@test -n "$(strip $(DEEP_FILES))" || { echo "deep-synth: $(DEEP_DESIGN) lists no files"; exit 1; }
	@dont_use=$$($(DEEP_ORFS) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p'); \
	test -n "$$dont_use" || { echo "deep-synth: no dont-use list from the flow"; exit 1; }; \
	for cell in $$(cat $(ECO_KIT)/dont_use.txt); do \
		echo " $$dont_use " | grep -q " $$cell " || { echo "deep-synth: $$cell is banned but not dont-use"; exit 1; }; \
	done
	@rm -f $(DEEP_RESULTS)/clock_period.txt
	$(call deep_stage,synth,,$(DEEP_SYNTH_INPUTS),1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

deep-floorplan: deep-synth
	$(call deep_stage,floorplan,synth,$(DEEP_FLOORPLAN_INPUTS),2_floorplan.odb,do-floorplan)

deep-globalplace: deep-floorplan
	$(call deep_stage,globalplace,floorplan,$(DEEP_GLOBAL_PLACE_INPUTS),3_3_place_gp.odb, \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

deep-place: deep-globalplace
	$(call deep_stage,place,globalplace,$(DEEP_PLACE_INPUTS),3_place.odb, \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

deep-cts: deep-place
	$(call deep_stage,cts,place,$(DEEP_CTS_INPUTS),4_cts.odb,do-4_1_cts do-4_cts)

deep-grt: deep-cts
	$(call deep_stage,grt,cts,$(DEEP_GRT_INPUTS),5_1_grt.odb,do-5_1_grt)

deep-route: deep-grt
	$(call deep_stage,route,grt,$(DEEP_ROUTE_INPUTS),5_2_route.odb,do-5_2_route)

# two-cycle read report: every A_DOUT path with its required time
DEEP_READ_ODB ?= $(DEEP_FINAL_RESULTS)/6_final.odb
DEEP_READ_SPEF ?= $(basename $(DEEP_READ_ODB)).spef
DEEP_READ_REPORT ?= $(DEEP_DIR)/read_paths.rpt
DEEP_READ_TREE ?= 1
DEEP_READ_SDC ?= constraints/trg_deep_func.sdc
DEEP_READ_LOG ?= $(DEEP_DIR)/read_paths.log

.PHONY: deep-read-paths
deep-read-paths: deep-kit
	@mkdir -p $(dir $(DEEP_READ_REPORT))
	@ODB_FILE=$(DEEP_READ_ODB) REPORT=$(DEEP_READ_REPORT) CLOCK_TREE_BUILT=$(DEEP_READ_TREE) \
		SPEF_FILE=$(if $(filter 1,$(DEEP_READ_TREE)),$(DEEP_READ_SPEF)) \
		LIBERTY_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
			$(DEEP_KIT)/$(DEEP_SRAM)_slow_1p08V_125C.lib" \
		TRG_FUNC_SDC_BASE=constraints/trg_func.sdc TRG_DEEP_SDC=$(DEEP_READ_SDC) \
		$(OPENROAD_CHECK) deep/read_paths.tcl >$(DEEP_READ_LOG) 2>&1; status=$$?; \
	grep '^read paths\|^  ' $(DEEP_READ_LOG); \
	grep -q '^read paths: \(PASS\|FAIL\)' $(DEEP_READ_LOG) || \
		{ echo "read paths: FAIL the report stopped, see $(DEEP_READ_LOG)"; status=1; }; \
	exit $$status


# ring read check: the testbench built with its assertion on every ring's read and load edges, which reaches into
# the design and so stays out of sign-off's bench, run with every bench run of the design file
DEEP_CHECK_SRC ?= $(DEEP_SRC)
DEEP_READ_CHECK_DIR ?= $(DEEP_DIR)/read_check
DEEP_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(DEEP_SRAM).v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: deep-read-check
deep-read-check: deep-src
	@rm -rf $(DEEP_READ_CHECK_DIR) && mkdir -p $(DEEP_READ_CHECK_DIR)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DRING_READ_CHECK \
		--build-jobs 2 -O1 --top-module trg_tb --Mdir $(DEEP_READ_CHECK_DIR)/obj -o bench \
		$(DEEP_SRAM_MODELS) tests/models/sg13g2_slgcp_1.v $(subst $(DEEP_SRC),$(DEEP_CHECK_SRC),$(DEEP_FILES)) \
		$(DEEP_CHECK_SRC)/model/trg_model_pkg.sv $(DEEP_CHECK_SRC)/tb/trg_tb.sv \
		>$(DEEP_READ_CHECK_DIR)/build.log 2>&1 || \
		{ tail -n 20 $(DEEP_READ_CHECK_DIR)/build.log; echo "ring read check: FAIL the bench does not build"; exit 1; }
	@python3 -c 'import json; [print(run) for run in json.load(open("$(DEEP_DESIGN)"))["bench"]["plusargs"]]' \
		>$(DEEP_READ_CHECK_DIR)/runs.txt
	@test -s $(DEEP_READ_CHECK_DIR)/runs.txt || { echo "ring read check: FAIL no bench runs in $(DEEP_DESIGN)"; exit 1; }
	@status=0; index=0; while read -r run; do \
		index=$$((index + 1)); \
		timeout 600 $(DEEP_READ_CHECK_DIR)/obj/bench $$run +period_ns=8.333 >$(DEEP_READ_CHECK_DIR)/run_$$index.log 2>&1; \
		if grep -q '^BENCH PASS' $(DEEP_READ_CHECK_DIR)/run_$$index.log && \
			! grep -q 'BENCH FAIL' $(DEEP_READ_CHECK_DIR)/run_$$index.log; then \
			echo "ring read check: PASS $$run, $$(grep -h -m1 'two-cycle read checked' $(DEEP_READ_CHECK_DIR)/run_$$index.log)"; \
		else \
			echo "ring read check: FAIL $$run"; grep -m3 'BENCH FAIL' $(DEEP_READ_CHECK_DIR)/run_$$index.log; status=1; \
		fi; \
	done <$(DEEP_READ_CHECK_DIR)/runs.txt; exit $$status
include deep/margins.mk
include deep/checks.mk

# gap between the flow's estimate and sign-off's extraction
# The three modes of deep/estimate_gap.tcl on the clock tree's database (placement estimate), the global route's
# (estimate after a new global route) and the final one with sign-off's extraction, then the tables. GAP_ALL=1
# adds every routed net to the extracted table, and make deep-layer-rc fits the layer RC to it.
# The database, its extraction, the layer RC that the estimates use and the file that a new fit is written to are
# parameters, so that another level measures and fits its own without touching deep/layer_rc.tcl.
DEEP_GAP_DIR ?= $(DEEP_DIR)/gap
DEEP_GAP_ODB ?= $(DEEP_FINAL_RESULTS)/6_final.odb
DEEP_GAP_SPEF ?= build/signoff/trg_deep/parasitics/slow_1p08V_125C.spef
DEEP_GAP_LAYER_RC ?= $(DEEP_LAYER_RC)
DEEP_LAYER_RC_OUT ?= deep/layer_rc.tcl
DEEP_LAYER_RC_SOURCE ?= run 14's routed database
DEEP_GAP_ENV = GAP_OUT=$(abspath $(DEEP_GAP_DIR)) SRAM_LIBERTY=$(abspath $(DEEP_KIT))/$(DEEP_SRAM) \
	GAP_SDC="$(abspath constraints/trg_func.sdc) $(abspath constraints/trg_deep_func.sdc)" \
	LAYER_PARASITICS_FILE=$(abspath $(DEEP_GAP_LAYER_RC)) TRG_FLOW=$(abspath flow) MIN_ROUTING_LAYER=Metal2 \
	MAX_ROUTING_LAYER=Metal5
DEEP_GAP_OPENROAD = timeout 3600 openroad -exit -no_init -threads 4 $(abspath deep/estimate_gap.tcl)

.PHONY: deep-estimate-gap deep-layer-rc
deep-estimate-gap: deep-kit
	@rm -rf $(DEEP_GAP_DIR) && mkdir -p $(DEEP_GAP_DIR)
	@cd $(DEEP_GAP_DIR) && $(DEEP_GAP_ENV) GAP_MODE=extracted GAP_ODB=$(abspath $(DEEP_GAP_ODB)) \
		GAP_SPEF=$(abspath $(DEEP_GAP_SPEF)) GAP_ALL=$(GAP_ALL) $(DEEP_GAP_OPENROAD) >extracted.log 2>&1 || \
		{ tail -n 5 extracted.log; exit 1; }
	@cd $(DEEP_GAP_DIR) && { $(DEEP_GAP_ENV) GAP_MODE=placement GAP_ODB=$(abspath $(DEEP_RESULTS)/4_cts.odb) \
		$(DEEP_GAP_OPENROAD) >placement.log 2>&1 & \
		$(DEEP_GAP_ENV) GAP_MODE=route GAP_ODB=$(abspath $(DEEP_RESULTS)/5_1_grt.odb) \
		$(DEEP_GAP_OPENROAD) >route.log 2>&1; status=$$?; wait $$! || status=1; \
		test $$status -eq 0 || { tail -n 5 placement.log route.log; exit 1; }; }
	@python3 deep/estimate_gap.py $(DEEP_GAP_DIR) $(DEEP_GAP_LAYER_RC) | tee $(DEEP_GAP_DIR)/tables.txt

deep-layer-rc:
	@test -s $(DEEP_GAP_DIR)/nets_extracted.tsv || { echo "deep-layer-rc: run make deep-estimate-gap GAP_ALL=1 first"; exit 1; }
	python3 deep/estimate_gap.py --layer-rc $(DEEP_GAP_DIR) $(ECO_KIT)/setRC.tcl $(DEEP_LAYER_RC_OUT) "$(DEEP_LAYER_RC_SOURCE)"

# the two control mutants of the read path that survive sign-off's draw, each on a copy of the derivative's
# sources, against the ring read check: read_done stuck at 1 must fail it, and read_load without reset is the
# equivalent mutant that the specification's verification section argues for, so every run passes
DEEP_MUTANT_DIR = $(DEEP_DIR)/read_mutants
.PHONY: deep-read-mutants
deep-read-mutants: deep-src
	@status=0; for mutant in deep_read_done_stuck:fail deep_read_load_no_reset:pass; do \
		name=$${mutant%%:*}; expect=$${mutant##*:}; copy=$(DEEP_MUTANT_DIR)/$$name; \
		rm -rf $$copy && mkdir -p $$copy && cp -r $(DEEP_SRC) $$copy/src && \
		patch -d $$copy/src -p1 -s --no-backup-if-mismatch <tests/faults/$$name.patch || exit 1; \
		$(MAKE) --no-print-directory deep-read-check DEEP_CHECK_SRC=$$copy/src DEEP_READ_CHECK_DIR=$$copy/check \
			>$$copy/check.log 2>&1; result=$$?; \
		if [ $$expect = fail ] && [ $$result -ne 0 ] && grep -q 'FAIL' $$copy/check.log; then \
			echo "read mutant $$name: killed, $$(grep -c 'ring read check: FAIL' $$copy/check.log) of 12 runs fail"; \
		elif [ $$expect = pass ] && [ $$result -eq 0 ]; then \
			echo "read mutant $$name: alive in all 12 runs, as argued"; \
		else echo "read mutant $$name: FAIL expected $$expect"; tail -n 5 $$copy/check.log; status=1; fi; \
	done; exit $$status
