# functional ECO 2: trig_out pulse width on the trg_eco database
# The released rtl/, model/ and tb/ stay as they are. The level's sources are a patched copy in build/eco2/src,
# made again whenever a patch or a released source changes.

ECO2_DIR = build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = eco/pulse_width_rtl.patch
ECO2_DESIGN = eco/trg_eco2.json
ECO2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/trg/eco2
ECO2_SOURCES = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO2_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))' 2>/dev/null)

# Arguments: step, inputs, commands.
define eco2_step
	@mkdir -p $(STAMPS)
	@digest=$$( (echo $(2); cat $(2)) 2>/dev/null | sha256sum | cut -c1-64); \
	if [ "$$digest" = "$$(cat $(STAMPS)/eco2_$(1) 2>/dev/null)" ]; then echo "eco2 $(1): up to date"; \
	else rm -f $(STAMPS)/eco2_$(1) && $(3) && echo $$digest > $(STAMPS)/eco2_$(1); fi
endef

.PHONY: eco2-src eco2-synth
eco2-src:
	$(call eco2_step,src,$(ECO2_PATCHES) $(ECO2_SOURCES), \
		rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && cp -r rtl model tb $(ECO2_SRC)/ && \
		for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch -s <$$patch || exit 1; done)

# The base's synthesis script and settings. Its dont-use list already holds every cell that the updated kit bans,
# which is checked here, because a list given on make's command line would drop the platform's own entries.
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=eco2 VERILOG_FILES="$(abspath $(ECO2_FILES))"

eco2-synth: eco2-src eco-kit
	@test -n "$(strip $(ECO2_FILES))" || { echo "eco2-synth: $(ECO2_DESIGN) lists no files"; exit 1; }
	@dont_use=$$($(ECO2_ORFS) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p'); \
	test -n "$$dont_use" || { echo "eco2-synth: no dont-use list from the flow"; exit 1; }; \
	for cell in $$(cat $(ECO_KIT)/dont_use.txt); do \
		echo " $$dont_use " | grep -q " $$cell " || { echo "eco2-synth: $$cell is banned but not dont-use"; exit 1; }; \
	done
	$(call eco2_step,synth,$(STAMPS)/eco2_src $(ECO2_DESIGN) flow/config.mk flow/synth_units.tcl \
		constraints/trg_func.sdc $(ECO_KIT)/dont_use.txt, \
		rm -f $(ECO2_RESULTS)/clock_period.txt $(ECO2_RESULTS)/1_2_yosys.v && \
		$(ECO2_ORFS) do-yosys-canonicalize do-yosys && test -f $(ECO2_RESULTS)/1_2_yosys.v)
