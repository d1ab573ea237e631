SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk

# ASAP7 slow corner, LVT first as the base, then SLVT and RVT, the SRAM models last
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_liberty = $(foreach vt,$(1),\
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIBERTY = $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram7_128x64.lib
SYNTH_LIBERTY = $(call asap7_liberty,LVT SLVT RVT) $(SRAM_LIBERTY)

# synthesis
SYNTH_DONT_USE = flow/synth/dont_use.txt
SYNTH_THREADS = 8
SLVT_MAX_PERCENT = 32
SYNTH_INPUTS = tools/tools.mk tools/synth.tcl $(SYNTH_DONT_USE) $(SYNTH_LIBERTY)

# equivalence
EQUIV_THREADS = 8
EQUIV_BUDGET = 3600
EQUIV_INPUTS = tools/tools.mk tools/equiv scripts/netlist_edit.py scripts/design_files.py $(SYNTH_LIBERTY)
PHYSICAL_CELLS = TAPCELL_* FILLER* DECAP*

STAMP = python3 scripts/stamp.py
DESIGN_FILES = python3 scripts/design_files.py
CELL_COUNTS = python3 scripts/cell_counts.py --max-slvt $(SLVT_MAX_PERCENT) --dont-use $(SYNTH_DONT_USE)

LANE = build/lpm_lane
TOP = build/lpm_top

all: synth-lane synth-top equiv-lane

-include flow/flow.mk
include checks.mk
include checks_kit.mk
include proofs/proofs.mk
include flow/eco1.mk
include flow/r2.mk
-include checks_overlap.mk
-include checks_eco1.mk
-include checks_r2.mk
-include checks_egress.mk
-include checks_repeat.mk

.PHONY: all synth-lane synth-top equiv-lane equiv-lane-placed FORCE

# lane synthesis
synth-lane: $(LANE)/synth/lpm_lane.v

$(LANE)/synth/inputs.sha: FORCE
	@$(STAMP) $@ --design designs/lpm_lane.json --file constraints/lpm_lane $(addprefix --file ,$(SYNTH_INPUTS)) \
		--setting "$(SYNTH_VERSION)" --setting "slvt $(SLVT_MAX_PERCENT)"

$(LANE)/synth/lpm_lane.v: $(LANE)/synth/inputs.sha
	$(DESIGN_FILES) designs/lpm_lane.json > $(@D)/files.f
	$(DESIGN_FILES) --include designs/lpm_lane.json > $(@D)/include.f
	$(call synthesize,lpm_lane,$(@D),constraints/lpm_lane/func.sdc,,$(SYNTH_LIBERTY))
	$(CELL_COUNTS) $@ > $(@D)/counts.txt
	@sed -n "1,/^$$/p" $(@D)/counts.txt

# top synthesis, with the lane as a black box of its RTL ports, or of its slow view when LANE_VIEW names it
synth-top: $(TOP)/synth/lpm_top.v

LANE_VIEW ?=

$(TOP)/synth/inputs.sha: FORCE
	@$(STAMP) $@ --design designs/lpm_top.json --file constraints/lpm_top $(addprefix --file ,$(SYNTH_INPUTS) $(LANE_VIEW)) \
		--setting "$(SYNTH_VERSION)" --setting "slvt $(SLVT_MAX_PERCENT)" --setting "blackbox lpm_lane"

$(TOP)/synth/lpm_top.v: $(TOP)/synth/inputs.sha
	$(DESIGN_FILES) designs/lpm_top.json > $(@D)/files.f
	$(DESIGN_FILES) --include designs/lpm_top.json > $(@D)/include.f
	$(call synthesize,lpm_top,$(@D),constraints/lpm_top/func.sdc,lpm_lane,$(SYNTH_LIBERTY) $(LANE_VIEW))
	$(CELL_COUNTS) $@ > $(@D)/counts.txt
	@sed -n "1,/^$$/p" $(@D)/counts.txt

# lane equivalence, of the synthesized netlist and of the placed one with its scan chains
equiv-lane: $(LANE)/equiv/synth.pass

$(LANE)/equiv/synth.sha: $(LANE)/synth/lpm_lane.v FORCE
	@$(STAMP) $@ --design designs/lpm_lane.json --file $< $(addprefix --file ,$(EQUIV_INPUTS)) \
		--setting "$(SYNTH_VERSION)" --setting "$(EQUIV_VERSION)"

$(LANE)/equiv/synth.pass: $(LANE)/equiv/synth.sha
	rm -f $@
	$(call equivalence,lpm_lane,$(LANE)/synth/lpm_lane.v,$(LANE)/synth/stages,designs/lpm_lane.json,$(LANE)/equiv/synth,clk_core,,)
	cp $(LANE)/equiv/synth/result.txt $@

NETLIST ?= $(LANE)/place/lpm_lane.v

equiv-lane-placed: $(LANE)/equiv/placed.pass

$(LANE)/equiv/placed.sha: $(LANE)/synth/lpm_lane.v FORCE
	@$(STAMP) $@ --design designs/lpm_lane.json --file $(NETLIST) $(addprefix --file ,$(EQUIV_INPUTS)) \
		--setting "$(SYNTH_VERSION)" --setting "$(EQUIV_VERSION)" --setting "netlist $(NETLIST)"

$(LANE)/equiv/placed.pass: $(LANE)/equiv/placed.sha
	rm -f $@
	$(call equivalence,lpm_lane,$(NETLIST),$(LANE)/synth/stages,designs/lpm_lane.json,$(LANE)/equiv/placed,clk_core,scan_out,$(PHYSICAL_CELLS))
	cp $(LANE)/equiv/placed/result.txt $@

FORCE:

# whole sign-off: every level from the committed files to GDS, the kit update's ECO on the frozen levels, the
# reset bridges' functional ECO on the kit update's top, the re-implemented top built again from synthesis, the sign-off
# command's release bars at each level, the project's own checks, and last the hand-off folders, each timed alone;
# every step runs, and the target fails unless each level says SIGNOFF PASS, every own check passes and the
# hand-off is complete, since a level that is open on listed misses exits 0
# the lanes run first, because each top's run reads its lane's verdict; the frozen and the kit update's level of
# each kind run side by side, then the functional ECO's top and the re-implemented top with the own checks beside them;
# a round shares the cores among its levels
SIGNOFF_CORE_TOTAL = 14
SIGNOFF_CORE_MAX = 7
SIGNOFF_FLAGS = --release
SIGNOFF_LOGS = build/signoff/logs
SIGNOFF_ROUNDS = "lpm_lane lpm_lane_kit" "lpm_top lpm_top_kit" "lpm_top_eco1 lpm_top_r2"
FROZEN_OWN_CHECKS = check-lane-floorplan check-scan-lane check-scan-top check-reset check-sram check-flat check-targets

.PHONY: signoff

signoff: all gds-top
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	$(MAKE) --no-print-directory kit-eco || failed="$$failed kit-eco"; \
	$(MAKE) --no-print-directory eco1-synth eco1-gds || failed="$$failed eco1"; \
	$(MAKE) --no-print-directory r2-synth r2-gds || failed="$$failed r2"; \
	rounds=($(SIGNOFF_ROUNDS)); \
	last=$${rounds[-1]}; \
	for round in "$${rounds[@]}"; do \
		cores=$$(( $(SIGNOFF_CORE_TOTAL) / $$(echo $$round | wc -w) )); \
		[ $$cores -le $(SIGNOFF_CORE_MAX) ] || cores=$(SIGNOFF_CORE_MAX); \
		for level in $$round; do \
			signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) -j $$cores > $(SIGNOFF_LOGS)/$$level.log 2>&1 & \
		done; \
		if [ "$$round" = "$$last" ]; then \
			$(MAKE) --no-print-directory own-check-logs HANDOFF_CHECK_LOGS=$(SIGNOFF_LOGS) || failed="$$failed own-checks"; \
		fi; \
		wait; \
		for level in $$round; do \
			echo "== $$level"; \
			grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^ +(fail|error|open)' $(SIGNOFF_LOGS)/$$level.log; \
			tail -1 $(SIGNOFF_LOGS)/$$level.log; \
			tail -1 $(SIGNOFF_LOGS)/$$level.log | grep -q "^SIGNOFF PASS" || failed="$$failed $$level"; \
		done; \
	done; \
	$(MAKE) --no-print-directory handoff check-handoff HANDOFF_SIGNOFF=build/signoff HANDOFF_CHECK_LOGS=$(SIGNOFF_LOGS) \
		|| failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed, both ECOs and the re-implemented top too, and the hand-off is complete"
