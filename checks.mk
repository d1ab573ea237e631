CHECKS = build/checks
CHECK_TIMEOUT = 600

.PHONY: check-scan-lane check-scan-top check-reset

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
