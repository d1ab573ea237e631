# own checks of the re-implemented top, on the stages that flow/r2.mk builds and the kit update's lanes, which it keeps
R2_CHECKS = build/checks_r2
R2_TOP ?= $(TOP)/r2
R2_FINAL ?= $(TOP)/r2_final
R2_TOP_DB = $(R2_FINAL)/lpm_top.odb
R2_TOP_DEF = $(R2_FINAL)/lpm_top.def
R2_TOP_NETLIST = $(R2_FINAL)/lpm_top.v
# the flush handshake's ECO stage, whose wires, extracted by the update's rules, are the ones the final reads
R2_STAGE ?= $(R2_TOP)/flush
R2_TOP_STAGE_NETLIST = $(R2_STAGE)/lpm_top.v
R2_TOP_SPEF = $(R2_STAGE)/lpm_top.spef
R2_TOP_CHAINS ?= $(firstword $(wildcard $(R2_STAGE)/chains.txt) $(R2_TOP)/place/chains.txt)
R2_LAYOUT_START ?= $(ECO_TOP_DEF)
# the patched RTL's description, which a check of a faulty copy may replace
R2_CHECK_DESIGN ?= $(R2_DESIGN)

R2_RTL_CHECKS = check-r2-reset check-r2-sram check-r2-overlap check-r2-egress check-r2-repeat
R2_OWN_CHECKS = check-r2-layout check-r2-cells check-r2-scan-top check-r2-flat check-r2-clock-slew check-r2-targets \
	$(R2_RTL_CHECKS)

.PHONY: $(R2_OWN_CHECKS)

# lanes, rails, connectors, bump straps and feed points as the kit update's top has them
check-r2-layout:
	python3 scripts/check_r2_layout.py --start $(R2_LAYOUT_START) --def $(R2_TOP_DEF)

# no banned instance in either level, and the top's die, pins, lanes and power grid as the kit update left them
# every standard cell of the top is new, so no placement of one is compared
check-r2-cells:
	@failed=0; \
	python3 scripts/check_kit_eco.py --level top --module lpm_top --frozen $(ECO_TOP_DEF) --eco $(R2_TOP_DEF) \
		--netlist $(R2_TOP_NETLIST) --dont-use $(KIT_DONT_USE_LIST) --macros lpm_lane \
		--physical $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') || failed=1; \
	python3 scripts/check_kit_eco.py --level lane --module lpm_lane --frozen $(LANE_FINAL_DEF) --eco $(ECO_LANE_DEF) \
		--netlist $(ECO_LANE_NETLIST) --dont-use $(KIT_DONT_USE_LIST) --macros 'fakeram*' \
		--physical $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') || failed=1; \
	if [ $$failed -ne 0 ]; then echo "check-r2-cells: FAIL"; exit 1; fi; \
	echo "check-r2-cells: PASS"

# the cell models' copies in this folder, made by the rule of checks.mk
R2_MODELS = $(R2_CHECKS)/cells/models.f

# scan shift through every chain of the final netlist
check-r2-scan-top:
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	@$(MAKE) --no-print-directory $(R2_MODELS) CHECKS=$(R2_CHECKS)
	python3 scripts/scan_shift.py --level top --netlist $(R2_TOP_NETLIST) --chains $(R2_TOP_CHAINS) \
		--lane-netlist $(ECO_LANE_NETLIST) --lane-chains $(LANE_CHAINS) \
		--models $(R2_MODELS) --macros $(SCAN_MACROS) --bench tb/scan_shift_player.sv tb/scan_shift_top_tb.sv \
		--top scan_shift_top_tb --simulator "$(SIM_CELL_RUN)" --work $(R2_CHECKS)/scan_top --timeout $(CHECK_TIMEOUT)

# flat timing in both modes at SS and FF, with the hold stage's wires and the kit update's lane
R2_FLAT = $(R2_CHECKS)/flat
R2_FLAT_ENV = MODE=$(flat_mode) CORNER=$(flat_corner) SDC=$(dir $(TOP_SDC))$(flat_mode).sdc \
	TOP_NETLIST=$(R2_TOP_STAGE_NETLIST) TOP_SPEF=$(R2_TOP_SPEF) LANE_NETLIST=$(ECO_LANE_STAGE_NETLIST) LANE_SPEF=$(ECO_LANE_SPEF)

$(R2_FLAT)/flat_%.status: PNR_THREADS = 4

check-r2-flat:
	@rm -f $(R2_FLAT)/flat_*
	@$(MAKE) --no-print-directory -j 2 $(FLAT_SESSIONS:%=$(R2_FLAT)/flat_%.status)
	@python3 scripts/check_flat.py $(R2_FLAT) --sessions $(FLAT_SESSIONS) --settings $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/route_settings.tcl \
		--inputs $(R2_TOP_STAGE_NETLIST) $(R2_TOP_SPEF) $(ECO_LANE_STAGE_NETLIST) $(ECO_LANE_SPEF)

$(R2_FLAT)/flat_%.status: FORCE
	$(call check_session,$(TOP_FLOW)/flat.tcl,$(R2_FLAT_ENV))

# clock slew in both modes at every corner, held to the sign-off's clock slew limit at every corner and not at typical
# alone, since the tree is built to meet it at the slow corner: one session reads every pin of the clock trees, the
# other the port registers' skew, and a session that fails on a port register's skew fails here too
R2_SLEW = $(R2_CHECKS)/clock_slew
R2_SLEW_MODES = func shift
R2_SLEW_SESSIONS = $(foreach mode,$(R2_SLEW_MODES),$(foreach corner,$(TARGET_CORNERS),\
	$(R2_SLEW)/$(mode)/clocks_$(corner).status $(R2_SLEW)/$(mode)/tree_$(corner).status))
R2_SLEW_LIMIT = $(shell sed -n 's/^set clock_slew_limit \([0-9.]*\)$$/\1/p' $(TOP_FLOW)/route_settings.tcl)
slew_mode = $(firstword $(subst /, ,$*))
slew_corner = $(lastword $(subst _, ,$*))

$(R2_SLEW)/%.status: PNR_THREADS = 4

check-r2-clock-slew:
	$(if $(R2_SLEW_LIMIT),,$(error no clock_slew_limit in $(TOP_FLOW)/route_settings.tcl))
	@rm -rf $(R2_SLEW)
	@$(MAKE) --no-print-directory -j 2 $(R2_SLEW_SESSIONS)
	@failed=0; \
	for mode in $(R2_SLEW_MODES); do \
		for corner in $(TARGET_CORNERS); do \
			for session in $(R2_SLEW)/$$mode/clocks_$$corner $(R2_SLEW)/$$mode/tree_$$corner; do \
				status=$$(cat $$session.status 2>/dev/null); \
				if [ "$$status" != 0 ]; then \
					echo "FAIL $$mode $$corner session: exit $${status:-unknown}, $$(grep -i error $$session.log 2>/dev/null | tail -1)"; \
					failed=1; \
				fi; \
			done; \
			session=$(R2_SLEW)/$$mode/tree_$$corner; \
			line=$$(grep -E '^clock tree slew at most [0-9.]+ at [^ ]+$$' $$session.rpt 2>/dev/null); \
			slew=$$(echo "$$line" | cut -d' ' -f6); pin=$$(echo "$$line" | cut -d' ' -f8); \
			if [ $$(echo "$$line" | grep -c .) -ne 1 ]; then \
				echo "FAIL $$mode $$corner slew: no single clock tree slew line in $$session.rpt"; \
				failed=1; \
			elif awk -v slew=$$slew -v limit=$(R2_SLEW_LIMIT) 'BEGIN { exit !(slew > limit) }'; then \
				echo "FAIL $$mode $$corner slew: $$slew ps at $$pin, over $(R2_SLEW_LIMIT) ps"; \
				failed=1; \
			else \
				echo "PASS $$mode $$corner slew: at most $$slew ps at $$pin, limit $(R2_SLEW_LIMIT) ps"; \
			fi; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-r2-clock-slew: FAIL, logs in $(R2_SLEW)"; exit 1; fi; \
	echo "check-r2-clock-slew: PASS"

$(R2_SLEW)/%.status: FORCE
	$(call check_session,$(TOP_FLOW)/$(if $(findstring /tree_,/$(notdir $*)),tree_slew.tcl,clocks.tcl),CORNER=$(slew_corner) DB=$(R2_TOP_DB) PARASITICS=$(R2_TOP_SPEF) \
		SDC=$(dir $(TOP_SDC))$(slew_mode).sdc $(ECO_TOP_LANE_ENV))

# targets that sign-off does not measure, on the final top and the kit update's final lane
R2_TARGETS = $(R2_CHECKS)/targets
R2_TARGET_SESSIONS = $(foreach level,lane top,$(foreach corner,$(TARGET_CORNERS),$(R2_TARGETS)/$(level)/clocks_$(corner).status))

$(R2_TARGETS)/lane/clocks_%.status: PNR_THREADS = 4
$(R2_TARGETS)/top/clocks_%.status: PNR_THREADS = 4

check-r2-targets:
	@$(MAKE) --no-print-directory -j 2 $(R2_TARGET_SESSIONS)
	@python3 scripts/check_targets.py --lane-floorplan $(LANE_FLOORPLAN_DEF) --lane-def $(ECO_LANE_DEF) \
		--lane-netlist $(ECO_LANE_NETLIST) --top-def $(R2_TOP_DEF) --top-netlist $(R2_TOP_NETLIST) \
		--lane-lef $(ECO_LANE_VIEWS)/lpm_lane.lef --clocks $(R2_TARGETS) --corners $(TARGET_CORNERS) \
		--max-slvt $(SLVT_MAX_PERCENT) --physical $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') \
		--fill $(foreach cell,$(FILL_CELLS),'$(cell)') --constraints constraints \
		--inputs $(ECO_LANE_DB) $(R2_TOP_DB) $(R2_TOP_SPEF) $(KIT_RULES_FILE)

$(R2_TARGETS)/lane/clocks_%.status: FORCE
	$(call check_session,$(LANE_FLOW)/kit_clocks.tcl,CORNER=$* DB=$(ECO_LANE_DB) PARASITICS=extracted SDC=$(LANE_SDC) KIT_RULES=$(KIT_RULES_FILE))

$(R2_TARGETS)/top/clocks_%.status: FORCE
	$(call check_session,$(TOP_FLOW)/clocks.tcl,CORNER=$* DB=$(R2_TOP_DB) PARASITICS=$(R2_TOP_SPEF) SDC=$(TOP_SDC) $(ECO_TOP_LANE_ENV))

# the four-state reset check, the SRAM and fit checks and the overlapping-reset check on the patched RTL, which
# make r2-rtl writes; the overlapping-reset check also needs the release 1.0 RTL to fail, or it cannot tell
check-r2-reset: $(R2_RTL)/patched.sha
	@$(MAKE) --no-print-directory check-reset CHECKS=$(R2_CHECKS) RESET_DESIGN=$(R2_CHECK_DESIGN)

check-r2-sram: $(R2_RTL)/patched.sha
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	@$(MAKE) --no-print-directory $(R2_MODELS) CHECKS=$(R2_CHECKS)
	python3 scripts/sram_check.py --design $(R2_CHECK_DESIGN) --models $(R2_MODELS) --macros $(SCAN_MACROS) \
		--checker tb/lpm_sram_check.sv tb/lpm_fit_check.sv --extra "+test=core_reset +scan_window" \
		--simulator "$(SIM_CELL_RUN)" --work $(R2_CHECKS)/sram --timeout $(CHECK_TIMEOUT)

# the check's own call reads this copy, not the reset bridges' one that its rule names
check-r2-overlap: $(R2_RTL)/patched.sha
	@$(MAKE) --no-print-directory -o $(ECO1_RTL)/patched.sha check-reset-overlap CHECKS=$(R2_CHECKS) OVERLAP=$(R2_CHECKS)/overlap \
		OVERLAP_RUNS="patched:$(R2_CHECK_DESIGN):pass release:designs/lpm_top.json:fail"
