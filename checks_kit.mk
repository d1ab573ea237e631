# own checks of the kit update's ECO, on the layouts that make kit-eco builds
# the four-state reset check runs on the top's RTL, which the ECO leaves as it is, so check-reset serves the ECO too
KIT_CHECKS = build/checks_kit
KIT_DONT_USE_LIST = $(KIT_UPDATE)/dont_use.txt
KIT_RULES_FILE = $(KIT_UPDATE)/rcx_patterns.rules
ECO_LANE_DB = $(LANE)/kit_final/lpm_lane.odb
ECO_LANE_DEF = $(LANE)/kit_final/lpm_lane.def
ECO_LANE_NETLIST = $(LANE)/kit_final/lpm_lane.v
ECO_LANE_SPEF = $(LANE)/kit_eco/lpm_lane.spef
ECO_LANE_VIEWS = $(LANE)/views_kit
ECO_TOP_DB = $(TOP)/kit_final/lpm_top.odb
ECO_TOP_DEF = $(TOP)/kit_final/lpm_top.def
ECO_TOP_NETLIST = $(TOP)/kit_final/lpm_top.v
# the wires that each level's ECO extracted by the update's rules, with the netlists they were extracted from
ECO_LANE_STAGE_NETLIST = $(LANE)/kit_eco/lpm_lane.v
ECO_TOP_STAGE_NETLIST = $(TOP)/kit_eco/lpm_top.v
ECO_TOP_SPEF = $(TOP)/kit_eco/lpm_top.spef
ECO_TOP_LANE_ENV = LANE_LEF=$(ECO_LANE_VIEWS)/lpm_lane.lef LANE_VIEWS=$(ECO_LANE_VIEWS)

KIT_OWN_CHECKS = check-kit-eco check-kit-scan-lane check-kit-scan-top check-kit-flat check-kit-targets

.PHONY: $(KIT_OWN_CHECKS)

# no banned instance, and the die, pins, macros and power grid of each level as frozen
check-kit-eco:
	@failed=0; \
	python3 scripts/check_kit_eco.py --level lane --module lpm_lane --frozen $(LANE_FINAL_DEF) --eco $(ECO_LANE_DEF) \
		--netlist $(ECO_LANE_NETLIST) --dont-use $(KIT_DONT_USE_LIST) --macros 'fakeram*' \
		--physical $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') || failed=1; \
	python3 scripts/check_kit_eco.py --level top --module lpm_top --frozen $(TOP_FINAL_DEF) --eco $(ECO_TOP_DEF) \
		--netlist $(ECO_TOP_NETLIST) --dont-use $(KIT_DONT_USE_LIST) --macros lpm_lane \
		--physical $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') || failed=1; \
	exit $$failed

# scan shift through every chain of the ECO's final netlists; the ECO keeps the flops' names, so the chain
# files of placement still list them
check-kit-scan-lane: $(CHECKS)/cells/models.f
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	python3 scripts/scan_shift.py --level lane --netlist $(ECO_LANE_NETLIST) --chains $(LANE_CHAINS) \
		--models $< --macros $(SCAN_MACROS) --bench tb/scan_shift_player.sv tb/scan_shift_lane_tb.sv \
		--top scan_shift_lane_tb --simulator "$(SIM_CELL_RUN)" --work $(KIT_CHECKS)/scan_lane --timeout $(CHECK_TIMEOUT)

check-kit-scan-top: $(CHECKS)/cells/models.f
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	python3 scripts/scan_shift.py --level top --netlist $(ECO_TOP_NETLIST) --chains $(TOP_CHAINS) \
		--lane-netlist $(ECO_LANE_NETLIST) --lane-chains $(LANE_CHAINS) \
		--models $< --macros $(SCAN_MACROS) --bench tb/scan_shift_player.sv tb/scan_shift_top_tb.sv \
		--top scan_shift_top_tb --simulator "$(SIM_CELL_RUN)" --work $(KIT_CHECKS)/scan_top --timeout $(CHECK_TIMEOUT)

# flat timing in both modes at SS and FF, with the ECO's own wires, which are not extracted again here
KIT_FLAT = $(KIT_CHECKS)/flat
KIT_FLAT_ENV = MODE=$(flat_mode) CORNER=$(flat_corner) SDC=$(dir $(TOP_SDC))$(flat_mode).sdc \
	TOP_NETLIST=$(ECO_TOP_STAGE_NETLIST) TOP_SPEF=$(ECO_TOP_SPEF) LANE_NETLIST=$(ECO_LANE_STAGE_NETLIST) LANE_SPEF=$(ECO_LANE_SPEF)

$(KIT_FLAT)/flat_%.status: PNR_THREADS = 4

check-kit-flat:
	@rm -f $(KIT_FLAT)/flat_*
	@$(MAKE) --no-print-directory -j 2 $(FLAT_SESSIONS:%=$(KIT_FLAT)/flat_%.status)
	@python3 scripts/check_flat.py $(KIT_FLAT) --sessions $(FLAT_SESSIONS) --settings $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/route_settings.tcl \
		--inputs $(ECO_TOP_STAGE_NETLIST) $(ECO_TOP_SPEF) $(ECO_LANE_STAGE_NETLIST) $(ECO_LANE_SPEF)

$(KIT_FLAT)/flat_%.status: FORCE
	$(call check_session,$(TOP_FLOW)/flat.tcl,$(KIT_FLAT_ENV))

# targets that sign-off does not measure, on the ECO's final layouts, the lane's clocks extracted by the update's rules
KIT_TARGETS = $(KIT_CHECKS)/targets
KIT_TARGET_SESSIONS = $(foreach level,lane top,$(foreach corner,$(TARGET_CORNERS),$(KIT_TARGETS)/$(level)/clocks_$(corner).status))

$(KIT_TARGETS)/lane/clocks_%.status: PNR_THREADS = 4
$(KIT_TARGETS)/top/clocks_%.status: PNR_THREADS = 4

check-kit-targets:
	@$(MAKE) --no-print-directory -j 2 $(KIT_TARGET_SESSIONS)
	@python3 scripts/check_targets.py --lane-floorplan $(LANE_FLOORPLAN_DEF) --lane-def $(ECO_LANE_DEF) \
		--lane-netlist $(ECO_LANE_NETLIST) --top-def $(ECO_TOP_DEF) --top-netlist $(ECO_TOP_NETLIST) \
		--lane-lef $(ECO_LANE_VIEWS)/lpm_lane.lef --clocks $(KIT_TARGETS) --corners $(TARGET_CORNERS) \
		--max-slvt $(SLVT_MAX_PERCENT) --physical $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') \
		--fill $(foreach cell,$(FILL_CELLS),'$(cell)') --constraints constraints \
		--inputs $(ECO_LANE_DB) $(ECO_TOP_DB) $(ECO_TOP_SPEF) $(KIT_RULES_FILE)

$(KIT_TARGETS)/lane/clocks_%.status: FORCE
	$(call check_session,$(LANE_FLOW)/kit_clocks.tcl,CORNER=$* DB=$(ECO_LANE_DB) PARASITICS=extracted SDC=$(LANE_SDC) KIT_RULES=$(KIT_RULES_FILE))

$(KIT_TARGETS)/top/clocks_%.status: FORCE
	$(call check_session,$(TOP_FLOW)/clocks.tcl,CORNER=$* DB=$(ECO_TOP_DB) PARASITICS=$(ECO_TOP_SPEF) SDC=$(TOP_SDC) $(ECO_TOP_LANE_ENV))
