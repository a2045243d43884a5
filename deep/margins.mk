# margins and layout finish of the derivative, in the flow variant deep_final
# A stage runs again when the digest of its inputs and settings, the stage before included, differs from its
# stamp.

DEEP_FINAL_VARIANT = deep_final
DEEP_FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/trg/$(DEEP_FINAL_VARIANT)
DEEP_FINAL_REPORTS = $(DEEP_DIR)/final
DEEP_FINAL_ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/trg/$(DEEP_FINAL_VARIANT)
DEEP_FINAL_THREADS = $(ECO_THREADS)
DEEP_FUNC_SDC = deep/flow_func.sdc
DEEP_SHIFT_SDC = constraints/trg_shift.sdc

# SRAM inputs get a buffer from 95% of the limit in the flow's views (0.565 ns at the slow corner), that is from
# 0.537 ns, because the stage times the layout as it was before the buffers' nets are rerouted. Those nets change
# the coupling of the SRAM input nets beside them, which moved untouched pins by up to 26 ps in a trial on the
# base's routed database.
DEEP_SLEW_FRACTION = 0.95
DEEP_HOLD_MARGIN = 0.010

DEEP_FINAL_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DEEP_CONFIG) \
	WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(DEEP_FINAL_VARIANT) VERILOG_FILES="$(abspath $(DEEP_FILES))" \
	NUM_CORES=$(DEEP_FINAL_THREADS) RCX_RULES=$(abspath $(ECO_RULES)) \
	LAYER_PARASITICS_FILE=$(abspath $(DEEP_LAYER_RC)) ECO_RULES=$(abspath $(ECO_RULES)) \
	ECO_DONT_USE=$(abspath $(ECO_KIT)/dont_use.txt)
DEEP_FINAL_OPENROAD = timeout 3600 openroad -exit -no_init -threads $(DEEP_FINAL_THREADS)
DEEP_FINAL_SETTINGS = $(DEEP_FINAL_VARIANT) $(DEEP_SRAM) $(DEEP_SLEW_FRACTION) $(DEEP_HOLD_MARGIN) \
	$(DEEP_FINAL_THREADS)

# Arguments: stage, stage before, inputs, database, commands.
define deep_final_stage
	@mkdir -p $(STAMPS) $(DEEP_FINAL_REPORTS)
	@digest=$$( (echo $(DEEP_FINAL_SETTINGS) $(3); cat $(STAMPS)/$(DEEP_STAMP)_$(2) $(wildcard $(3))) 2>/dev/null | \
		sha256sum | cut -c1-64); \
	if [ -f $(DEEP_FINAL_RESULTS)/$(4) ] && [ "$$digest" = "$$(cat $(STAMPS)/$(DEEP_STAMP)_$(1) 2>/dev/null)" ]; then \
		echo "$(DEEP_STAMP) $(1): up to date"; \
	else \
		rm -f $(STAMPS)/$(DEEP_STAMP)_$(1) && $(5) && echo $$digest > $(STAMPS)/$(DEEP_STAMP)_$(1); \
	fi
endef

DEEP_MARGINS_INPUTS = $(DEEP_LEVEL_INPUTS) eco/eco2_margins.tcl scripts/extract.tcl $(ECO_RULES) $(ECO_KIT)/dont_use.txt \
	$(DEEP_FUNC_SDC) constraints/trg_func.sdc constraints/trg_deep_func.sdc $(DEEP_SHIFT_SDC) \
	$(DEEP_KIT)/$(DEEP_SRAM)_slow_1p08V_125C.lib $(DEEP_KIT)/$(DEEP_SRAM)_fast_1p32V_m55C.lib
DEEP_FINISH_INPUTS = eco/eco2_route.tcl eco/eco_finish.tcl deep/unannotated.tcl scripts/extract.tcl $(DEEP_LAYER_RC) $(DEEP_CONFIG) flow/config.mk \
	flow/route.mk flow/route_layers.tcl $(DEEP_LEVEL_INPUTS)

.PHONY: deep-margins deep-final

# SRAM input buffers and hold margins, timed on the routed database's extraction with the updated kit's rules
deep-margins: deep-route
	$(call deep_final_stage,margins,route,$(DEEP_MARGINS_INPUTS),5_deep_margins.odb, \
		rm -rf $(DEEP_FINAL_RESULTS)/5_deep_margins.odb $(DEEP_FINAL_REPORTS)/parasitics && \
		{ ODB_FILE=$(DEEP_RESULTS)/5_2_route.odb RULES=$(ECO_RULES) OUT_DIR=$(DEEP_FINAL_REPORTS)/parasitics \
			$(DEEP_FINAL_OPENROAD) scripts/extract.tcl >$(DEEP_FINAL_REPORTS)/extract.log 2>&1 || \
			{ tail -n 20 $(DEEP_FINAL_REPORTS)/extract.log; exit 1; }; } && \
		grep -h '^extraction' $(DEEP_FINAL_REPORTS)/extract.log && \
		$(DEEP_FINAL_RUN) run RUN_SCRIPT=$(CURDIR)/eco/eco2_margins.tcl RUN_LOG_NAME_STEM=6_0_margins \
			ECO_IN_ODB=$(abspath $(DEEP_RESULTS)/5_2_route.odb) \
			ECO_OUT_ODB=$(abspath $(DEEP_FINAL_RESULTS)/5_deep_margins.odb) \
			ECO_PARASITICS=$(abspath $(DEEP_FINAL_REPORTS)/parasitics) \
			ECO_FUNC_SDC=$(abspath $(DEEP_FUNC_SDC)) ECO_SHIFT_SDC=$(abspath $(DEEP_SHIFT_SDC)) \
			ECO_SRAM=$(DEEP_SRAM) ECO_SRAM_LIB_DIR=$(abspath $(DEEP_KIT)) ECO_SLEW_FRACTION=$(DEEP_SLEW_FRACTION) \
			ECO_HOLD_MARGIN=$(DEEP_HOLD_MARGIN) ECO_MARGIN_LABEL=deep \
			>$(DEEP_FINAL_REPORTS)/margins.log 2>&1; status=$$?; \
		grep -h '^deep margins' $(DEEP_FINAL_REPORTS)/margins.log; \
		test $$status -eq 0 && test -f $(DEEP_FINAL_RESULTS)/5_deep_margins.odb || \
			{ tail -n 20 $(DEEP_FINAL_REPORTS)/margins.log; exit 1; })

# incremental route of the changed nets, fill, open-net check, final report and GDS
# With no margin taken, the database passes through without a reroute.
deep-final: deep-margins
	$(call deep_final_stage,final,margins,$(DEEP_FINISH_INPUTS),6_final.gds, \
		rm -f $(DEEP_FINAL_REPORTS)/route_again.log $(DEEP_FINAL_REPORTS)/reroute_again.txt && \
		rm -f $(DEEP_FINAL_RESULTS)/5_eco_route.odb $(DEEP_FINAL_RESULTS)/6_1_fill.odb \
			$(DEEP_FINAL_RESULTS)/6_final.odb $(DEEP_FINAL_RESULTS)/6_final.gds && \
		{ ODB_FILE=$(DEEP_RESULTS)/5_2_route.odb SPEF_FILE=$(DEEP_FINAL_REPORTS)/parasitics/slow_1p08V_125C.spef \
			LIBERTY_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(DEEP_KIT)/$(DEEP_SRAM)_slow_1p08V_125C.lib" \
			OUT_FILE=$(DEEP_FINAL_REPORTS)/reroute.txt $(DEEP_FINAL_OPENROAD) deep/unannotated.tcl \
			>$(DEEP_FINAL_REPORTS)/unannotated.log 2>&1 || { tail -n 5 $(DEEP_FINAL_REPORTS)/unannotated.log; exit 1; }; } && \
		grep -h '^unannotated' $(DEEP_FINAL_REPORTS)/unannotated.log && \
		$(DEEP_FINAL_RUN) run RUN_SCRIPT=$(CURDIR)/eco/eco2_route.tcl RUN_LOG_NAME_STEM=6_0_route \
			ECO_START=$(abspath $(DEEP_RESULTS)/5_2_route.odb) \
			ECO_IN_ODB=$(abspath $(DEEP_FINAL_RESULTS)/5_deep_margins.odb) ECO_ALLOW_UNCHANGED=1 ECO_KEEP_RULES=1 \
			ECO_REROUTE_FILE=$(abspath $(DEEP_FINAL_REPORTS)/reroute.txt) \
			>$(DEEP_FINAL_REPORTS)/route.log 2>&1 && \
		cp $(DEEP_FINAL_ECO_REPORTS)/eco2_rerouted.txt $(DEEP_FINAL_REPORTS)/rerouted_first.txt && \
		{ ODB_FILE=$(DEEP_FINAL_RESULTS)/5_eco_route.odb RULES=$(ECO_RULES) OUT_DIR=$(DEEP_FINAL_REPORTS)/parasitics_route \
			$(DEEP_FINAL_OPENROAD) scripts/extract.tcl >$(DEEP_FINAL_REPORTS)/extract_route.log 2>&1 && \
			ODB_FILE=$(DEEP_FINAL_RESULTS)/5_eco_route.odb \
			SPEF_FILE=$(DEEP_FINAL_REPORTS)/parasitics_route/slow_1p08V_125C.spef \
			LIBERTY_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(DEEP_KIT)/$(DEEP_SRAM)_slow_1p08V_125C.lib" \
			OUT_FILE=$(DEEP_FINAL_REPORTS)/reroute_again.txt $(DEEP_FINAL_OPENROAD) deep/unannotated.tcl \
			>$(DEEP_FINAL_REPORTS)/unannotated_again.log 2>&1 || \
			{ tail -n 5 $(DEEP_FINAL_REPORTS)/extract_route.log $(DEEP_FINAL_REPORTS)/unannotated_again.log; exit 1; }; } && \
		grep -h '^unannotated' $(DEEP_FINAL_REPORTS)/unannotated_again.log && \
		{ test ! -s $(DEEP_FINAL_REPORTS)/reroute_again.txt || \
			$(DEEP_FINAL_RUN) run RUN_SCRIPT=$(CURDIR)/eco/eco2_route.tcl RUN_LOG_NAME_STEM=6_0_route_again \
			ECO_START=$(abspath $(DEEP_FINAL_RESULTS)/5_eco_route.odb) \
			ECO_IN_ODB=$(abspath $(DEEP_FINAL_RESULTS)/5_eco_route.odb) ECO_ALLOW_UNCHANGED=1 ECO_KEEP_RULES=1 \
			ECO_REROUTE_FILE=$(abspath $(DEEP_FINAL_REPORTS)/reroute_again.txt) \
			>$(DEEP_FINAL_REPORTS)/route_again.log 2>&1; } && \
		$(DEEP_FINAL_RUN) run RUN_SCRIPT=$(CURDIR)/eco/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_finish \
			>$(DEEP_FINAL_REPORTS)/finish.log 2>&1 && \
		test -f $(DEEP_FINAL_RESULTS)/6_1_fill.odb && \
		cp $(DEEP_RESULTS)/5_1_grt.sdc $(DEEP_FINAL_RESULTS)/6_1_fill.sdc && \
		cp $(DEEP_RESULTS)/5_1_grt.sdc $(DEEP_FINAL_RESULTS)/6_final.sdc && \
		cp $(DEEP_RESULTS)/scan_chains.tsv $(DEEP_FINAL_RESULTS)/scan_chains.tsv && \
		$(DEEP_FINAL_RUN) do-6_report do-gds >$(DEEP_FINAL_REPORTS)/final.log 2>&1 && \
		test -f $(DEEP_FINAL_RESULTS)/6_final.gds; status=$$?; \
		grep -h '^eco' $(DEEP_FINAL_REPORTS)/route.log $(DEEP_FINAL_REPORTS)/route_again.log \
			$(DEEP_FINAL_REPORTS)/finish.log 2>/dev/null; \
		test $$status -eq 0 || { tail -n 20 $(DEEP_FINAL_REPORTS)/route.log $(DEEP_FINAL_REPORTS)/route_again.log \
			$(DEEP_FINAL_REPORTS)/finish.log \
			$(DEEP_FINAL_REPORTS)/final.log 2>/dev/null; exit 1; })

# clock trunk widths before and after the margin stage's route
# No trunk segment may lose the rule's width in the margin stage: the final layout may have no more segments at
# default width than the routed database. The routed database is written as DEF for the count, which reads TAPER
# as the layer's default width.
.PHONY: deep-trunk-widths
deep-trunk-widths:
	@mkdir -p $(DEEP_FINAL_REPORTS)
	@echo 'read_db $(DEEP_RESULTS)/5_2_route.odb; write_def $(DEEP_FINAL_REPORTS)/5_2_route.def' | \
		timeout 600 openroad -exit -no_init >$(DEEP_FINAL_REPORTS)/trunk_def.log 2>&1 && \
		test -s $(DEEP_FINAL_REPORTS)/5_2_route.def || { tail -n 5 $(DEEP_FINAL_REPORTS)/trunk_def.log; \
		echo "trunk widths: FAIL no DEF of $(DEEP_RESULTS)/5_2_route.odb"; exit 1; }
	@python3 scripts/trunk_widths.py $(DEEP_FINAL_REPORTS)/5_2_route.def >$(DEEP_FINAL_REPORTS)/trunk_route.txt && \
		python3 scripts/trunk_widths.py $(DEEP_FINAL_RESULTS)/6_final.def >$(DEEP_FINAL_REPORTS)/trunk_final.txt || \
		{ cat $(DEEP_FINAL_REPORTS)/trunk_route.txt $(DEEP_FINAL_REPORTS)/trunk_final.txt; exit 1; }
	@before=$$(tail -n 1 $(DEEP_FINAL_REPORTS)/trunk_route.txt); after=$$(tail -n 1 $(DEEP_FINAL_REPORTS)/trunk_final.txt); \
	echo "trunk widths, routed: $${before#trunk widths total: }"; echo "trunk widths, final:  $${after#trunk widths total: }"; \
	narrow_before=$$(echo "$$before" | sed -n 's/.*width, \([0-9]*\) at default width$$/\1/p'); \
	narrow_after=$$(echo "$$after" | sed -n 's/.*width, \([0-9]*\) at default width$$/\1/p'); \
	test -n "$$narrow_before" && test -n "$$narrow_after" || { echo "trunk widths: FAIL unparsed total"; exit 1; }; \
	test $$narrow_after -le $$narrow_before || { \
		echo "trunk widths: FAIL $$narrow_after segments at default width after the margin stage, $$narrow_before before"; \
		exit 1; }; \
	echo "trunk widths: PASS no segment lost the rule's width ($$narrow_before at default width before, $$narrow_after after)"
