# own checks of the reset bridges' ECO, on the top that make eco1 and make eco1-gds build and the kit update's lanes,
# which the ECO leaves as they are
ECO1_CHECKS = build/checks_eco1
ECO1_TOP_DB = $(ECO1_FINAL)/lpm_top.odb
ECO1_TOP_DEF = $(ECO1_FINAL)/lpm_top.def
ECO1_TOP_NETLIST = $(ECO1_FINAL)/lpm_top.v
ECO1_TOP_CHAINS = $(ECO1_TOP)/chains.txt
# the wires that the ECO stage extracted by the update's rules, with the netlist they were extracted from
ECO1_TOP_STAGE_NETLIST = $(ECO1_TOP)/lpm_top.v
ECO1_TOP_SPEF = $(ECO1_TOP)/lpm_top.spef
# the patched RTL's description, which a check of a faulty copy may replace
ECO1_CHECK_DESIGN = $(ECO1_DESIGN)

ECO1_RTL_CHECKS = check-eco1-reset check-eco1-sram
ECO1_OWN_CHECKS = check-eco1-cells check-eco1-scan-top check-eco1-flat check-eco1-targets $(ECO1_RTL_CHECKS)

.PHONY: $(ECO1_OWN_CHECKS)

# no banned instance in either level; the top's die, pins, macros and power grid as the kit update left them and as
# frozen, and the lane's as frozen
check-eco1-cells:
	@failed=0; \
	for start in $(ECO_TOP_DEF) $(TOP_FINAL_DEF); do \
		python3 scripts/check_kit_eco.py --level top --module lpm_top --frozen $$start --eco $(ECO1_TOP_DEF) \
			--netlist $(ECO1_TOP_NETLIST) --dont-use $(KIT_DONT_USE_LIST) --macros lpm_lane \
			--physical $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') || failed=1; \
	done; \
	python3 scripts/check_kit_eco.py --level lane --module lpm_lane --frozen $(LANE_FINAL_DEF) --eco $(ECO_LANE_DEF) \
		--netlist $(ECO_LANE_NETLIST) --dont-use $(KIT_DONT_USE_LIST) --macros 'fakeram*' \
		--physical $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') || failed=1; \
	if [ $$failed -ne 0 ]; then echo "check-eco1-cells: FAIL"; exit 1; fi; \
	echo "check-eco1-cells: PASS"

# scan shift through every chain of the final netlist, with the chain file that the ECO stage rewrote
check-eco1-scan-top: $(CHECKS)/cells/models.f
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	python3 scripts/scan_shift.py --level top --netlist $(ECO1_TOP_NETLIST) --chains $(ECO1_TOP_CHAINS) \
		--lane-netlist $(ECO_LANE_NETLIST) --lane-chains $(LANE_CHAINS) \
		--models $< --macros $(SCAN_MACROS) --bench tb/scan_shift_player.sv tb/scan_shift_top_tb.sv \
		--top scan_shift_top_tb --simulator "$(SIM_CELL_RUN)" --work $(ECO1_CHECKS)/scan_top --timeout $(CHECK_TIMEOUT)

# flat timing in both modes at SS and FF, with the wires of the ECO stage and of the kit update's lane
ECO1_FLAT = $(ECO1_CHECKS)/flat
ECO1_FLAT_ENV = MODE=$(flat_mode) CORNER=$(flat_corner) SDC=$(dir $(TOP_SDC))$(flat_mode).sdc \
	TOP_NETLIST=$(ECO1_TOP_STAGE_NETLIST) TOP_SPEF=$(ECO1_TOP_SPEF) LANE_NETLIST=$(ECO_LANE_STAGE_NETLIST) LANE_SPEF=$(ECO_LANE_SPEF)

$(ECO1_FLAT)/flat_%.status: PNR_THREADS = 4

check-eco1-flat:
	@rm -f $(ECO1_FLAT)/flat_*
	@$(MAKE) --no-print-directory -j 2 $(FLAT_SESSIONS:%=$(ECO1_FLAT)/flat_%.status)
	@python3 scripts/check_flat.py $(ECO1_FLAT) --sessions $(FLAT_SESSIONS) --settings $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/route_settings.tcl \
		--inputs $(ECO1_TOP_STAGE_NETLIST) $(ECO1_TOP_SPEF) $(ECO_LANE_STAGE_NETLIST) $(ECO_LANE_SPEF)

$(ECO1_FLAT)/flat_%.status: FORCE
	$(call check_session,$(TOP_FLOW)/flat.tcl,$(ECO1_FLAT_ENV))

# targets that sign-off does not measure, on the ECO's final top and the kit update's final lane
ECO1_TARGETS = $(ECO1_CHECKS)/targets
ECO1_TARGET_SESSIONS = $(foreach level,lane top,$(foreach corner,$(TARGET_CORNERS),$(ECO1_TARGETS)/$(level)/clocks_$(corner).status))

$(ECO1_TARGETS)/lane/clocks_%.status: PNR_THREADS = 4
$(ECO1_TARGETS)/top/clocks_%.status: PNR_THREADS = 4

check-eco1-targets:
	@$(MAKE) --no-print-directory -j 2 $(ECO1_TARGET_SESSIONS)
	@python3 scripts/check_targets.py --lane-floorplan $(LANE_FLOORPLAN_DEF) --lane-def $(ECO_LANE_DEF) \
		--lane-netlist $(ECO_LANE_NETLIST) --top-def $(ECO1_TOP_DEF) --top-netlist $(ECO1_TOP_NETLIST) \
		--lane-lef $(ECO_LANE_VIEWS)/lpm_lane.lef --clocks $(ECO1_TARGETS) --corners $(TARGET_CORNERS) \
		--max-slvt $(SLVT_MAX_PERCENT) --physical $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') \
		--fill $(foreach cell,$(FILL_CELLS),'$(cell)') --constraints constraints \
		--inputs $(ECO_LANE_DB) $(ECO1_TOP_DB) $(ECO1_TOP_SPEF) $(KIT_RULES_FILE)

$(ECO1_TARGETS)/lane/clocks_%.status: FORCE
	$(call check_session,$(LANE_FLOW)/kit_clocks.tcl,CORNER=$* DB=$(ECO_LANE_DB) PARASITICS=extracted SDC=$(LANE_SDC) KIT_RULES=$(KIT_RULES_FILE))

$(ECO1_TARGETS)/top/clocks_%.status: FORCE
	$(call check_session,$(TOP_FLOW)/clocks.tcl,CORNER=$* DB=$(ECO1_TOP_DB) PARASITICS=$(ECO1_TOP_SPEF) SDC=$(TOP_SDC) $(ECO_TOP_LANE_ENV))

# the four-state reset check and the SRAM and fit checks on the patched RTL, which make eco1-rtl writes
check-eco1-reset: $(ECO1_RTL)/patched.sha
	@$(MAKE) --no-print-directory check-reset CHECKS=$(ECO1_CHECKS) RESET_DESIGN=$(ECO1_CHECK_DESIGN)

check-eco1-sram: $(CHECKS)/cells/models.f $(ECO1_RTL)/patched.sha
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	python3 scripts/sram_check.py --design $(ECO1_CHECK_DESIGN) --models $< --macros $(SCAN_MACROS) \
		--checker tb/lpm_sram_check.sv tb/lpm_fit_check.sv --extra "+test=core_reset +scan_window" \
		--simulator "$(SIM_CELL_RUN)" --work $(ECO1_CHECKS)/sram --timeout $(CHECK_TIMEOUT)
