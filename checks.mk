CHECKS = build/checks
CHECK_TIMEOUT = 600

.PHONY: check-scan-lane check-scan-top check-reset check-sram

# the kit models only its RVT cells, so the LVT and SLVT cells of the netlists and the RTL's clock gate
# run on renamed copies, which stay in the build folder
KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
	SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

$(CHECKS)/cells/models.f: $(KIT_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)
	for model in $^; do \
		for vt in R L SL; do \
			sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$model > $(@D)/$${vt}_$$(basename $$model); \
			echo "-v $(@D)/$${vt}_$$(basename $$model)" >> $@.part; \
		done; \
	done
	mv $@.part $@

# scan shift through every chain of the placed netlists
SCAN_MACROS = tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv
LANE_PLACED = $(LANE)/place/lpm_lane.v
LANE_CHAINS = $(LANE)/place/chains.txt
TOP_PLACED = $(TOP)/place/lpm_top.v
TOP_CHAINS = $(TOP)/place/chains.txt

check-scan-lane: $(CHECKS)/cells/models.f
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	python3 scripts/scan_shift.py --level lane --netlist $(LANE_PLACED) --chains $(LANE_CHAINS) \
		--models $< --macros $(SCAN_MACROS) --bench tb/scan_shift_player.sv tb/scan_shift_lane_tb.sv \
		--top scan_shift_lane_tb --simulator "$(SIM_CELL_RUN)" --work $(CHECKS)/scan_lane --timeout $(CHECK_TIMEOUT)

check-scan-top: $(CHECKS)/cells/models.f
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	python3 scripts/scan_shift.py --level top --netlist $(TOP_PLACED) --chains $(TOP_CHAINS) \
		--lane-netlist $(LANE_PLACED) --lane-chains $(LANE_CHAINS) \
		--models $< --macros $(SCAN_MACROS) --bench tb/scan_shift_player.sv tb/scan_shift_top_tb.sv \
		--top scan_shift_top_tb --simulator "$(SIM_CELL_RUN)" --work $(CHECKS)/scan_top --timeout $(CHECK_TIMEOUT)

# every bench run with the SRAM and fit checkers bound into the top, and the core reset run with a scan window
check-sram: $(CHECKS)/cells/models.f
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	python3 scripts/sram_check.py --design designs/lpm_top.json --models $< --macros $(SCAN_MACROS) \
		--checker tb/lpm_sram_check.sv tb/lpm_fit_check.sv --extra "+test=core_reset +scan_window" \
		--simulator "$(SIM_CELL_RUN)" --work $(CHECKS)/sram --timeout $(CHECK_TIMEOUT)

# four-state reset of the top's RTL from an unknown start, once for each order of the two resets
RESET_DESIGN = designs/lpm_top.json
RESET_ORDERS = together core_first mgmt_first

check-reset: $(CHECKS)/cells/models.f
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	mkdir -p $(CHECKS)/reset
	python3 scripts/design_files.py $(RESET_DESIGN) > $(CHECKS)/reset/files.f
	@failed=0; \
	for order in $(RESET_ORDERS); do \
		log=$(CHECKS)/reset/$$order.log; \
		timeout -k 10 $(CHECK_TIMEOUT) $(SIM_CELL_RUN) -f $(CHECKS)/reset/files.f $(SCAN_MACROS) -f $< tb/reset_x_tb.sv \
			--top reset_x_tb +order=$$order > $$log 2>&1; \
		status=$$?; \
		grep -E '^RESET ' $$log | head -30; \
		if [ $$status -eq 124 ]; then \
			echo "reset $$order: FAIL, no end within $(CHECK_TIMEOUT) s"; \
			failed=1; \
		elif [ $$status -ne 0 ] || ! grep -q "^RESET PASS $$order$$" $$log; then \
			echo "reset $$order: FAIL (exit $$status), log in $$log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# final results of both levels, with the top's netlist and wires from the stage whose database the finish reads
LANE_FINAL_DB = $(LANE)/final/lpm_lane.odb
LANE_FINAL_DEF = $(LANE)/final/lpm_lane.def
LANE_FINAL_NETLIST = $(LANE)/final/lpm_lane.v
TOP_FINAL_DB = $(TOP)/final/lpm_top.odb
TOP_FINAL_DEF = $(TOP)/final/lpm_top.def
TOP_FINAL_STAGE = $(TOP)/eco
TOP_FINAL_NETLIST = $(TOP_FINAL_STAGE)/lpm_top.v
TOP_FINAL_SPEF = $(TOP_FINAL_STAGE)/lpm_top.spef

# $(call check_session,SCRIPT,ENVIRONMENT): a layout session whose exit status goes to a file of its own, so that
# every session runs and the judging script that follows sees them all
define check_session
@mkdir -p $(@D)
@rm -f $@ $(@:.status=.rpt)
@env RESULTS_DIR=$(@D) $(2) timeout -k 10 $(CHECK_TIMEOUT) $(PNR_RUN) $(1) > $(@:.status=.log) 2>&1; echo $$? > $@
endef

.PHONY: check-flat check-targets

# flat timing of the final top with the final lanes' netlists and wires, each mode and corner in a session of its own
FLAT = $(CHECKS)/flat
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
LANE_FINAL_SPEF = $(FLAT)/lane/lpm_lane.spef
flat_mode = $(firstword $(subst _, ,$*))
flat_corner = $(lastword $(subst _, ,$*))
FLAT_ENV = MODE=$(flat_mode) CORNER=$(flat_corner) SDC=$(dir $(TOP_SDC))$(flat_mode).sdc \
	TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) LANE_NETLIST=$(LANE_FINAL_NETLIST) LANE_SPEF=$(LANE_FINAL_SPEF)

check-flat: PNR_THREADS = 4
$(FLAT)/flat_%.status: PNR_THREADS = 4

check-flat:
	@rm -f $(FLAT)/flat_* $(LANE_FINAL_SPEF)
	@mkdir -p $(dir $(LANE_FINAL_SPEF))
	@env RESULTS_DIR=$(dir $(LANE_FINAL_SPEF)) LANE_DB=$(LANE_FINAL_DB) $(PNR_RUN) $(TOP_FLOW)/lane_spef.tcl \
		> $(dir $(LANE_FINAL_SPEF))extract.log 2>&1 || \
		{ tail -5 $(dir $(LANE_FINAL_SPEF))extract.log; echo "check-flat: FAIL, no wires of the lane from $(LANE_FINAL_DB)"; exit 1; }
	@$(MAKE) --no-print-directory -j 2 $(FLAT_SESSIONS:%=$(FLAT)/flat_%.status)
	@python3 scripts/check_flat.py $(FLAT) --sessions $(FLAT_SESSIONS) --settings $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/route_settings.tcl \
		--inputs $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) $(LANE_FINAL_NETLIST) $(LANE_FINAL_DB)

$(FLAT)/flat_%.status: FORCE
	$(call check_session,$(TOP_FLOW)/flat.tcl,$(FLAT_ENV))

# targets of the specification that sign-off does not measure, on the final layouts of both levels, with each
# level's clock script at every corner
TARGETS = $(CHECKS)/targets
TARGET_CORNERS = SS TT FF
TARGET_SESSIONS = $(foreach level,lane top,$(foreach corner,$(TARGET_CORNERS),$(TARGETS)/$(level)/clocks_$(corner).status))
FILL_CELLS = FILLER*
LANE_FLOORPLAN_DEF = $(LANE)/floorplan/lpm_lane.def

$(TARGETS)/lane/clocks_%.status: PNR_THREADS = 4
$(TARGETS)/top/clocks_%.status: PNR_THREADS = 4

check-targets:
	@$(MAKE) --no-print-directory -j 2 $(TARGET_SESSIONS)
	@python3 scripts/check_targets.py --lane-floorplan $(LANE_FLOORPLAN_DEF) --lane-def $(LANE_FINAL_DEF) \
		--lane-netlist $(LANE_FINAL_NETLIST) --top-def $(TOP_FINAL_DEF) --top-netlist $(TOP_FINAL_NETLIST) \
		--lane-lef $(TOP_LANE_VIEWS)/lpm_lane.lef --clocks $(TARGETS) --corners $(TARGET_CORNERS) \
		--max-slvt $(SLVT_MAX_PERCENT) --physical $(foreach cell,$(PHYSICAL_CELLS),'$(cell)') \
		--fill $(foreach cell,$(FILL_CELLS),'$(cell)') --constraints constraints --inputs $(LANE_FINAL_DB) $(TOP_FINAL_DB) $(TOP_FINAL_SPEF)

$(TARGETS)/lane/clocks_%.status: FORCE
	$(call check_session,$(LANE_FLOW)/clocks.tcl,CORNER=$* DB=$(LANE_FINAL_DB) PARASITICS=extracted SDC=$(LANE_SDC))

$(TARGETS)/top/clocks_%.status: FORCE
	$(call check_session,$(TOP_FLOW)/clocks.tcl,CORNER=$* DB=$(TOP_FINAL_DB) PARASITICS=$(TOP_FINAL_SPEF) SDC=$(TOP_SDC) $(TOP_LANE_ENV))
