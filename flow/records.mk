# the run records' tables that come from the layouts, written again from the databases in build/ as they stand
.PHONY: record-hold-buffers record-added-cells

HOLDBUF = build/holdbuf

record-hold-buffers: PNR_THREADS = 2

record-hold-buffers:
	@rm -rf $(HOLDBUF)
	@mkdir -p $(HOLDBUF)/frozen $(HOLDBUF)/eco
	@for mode in func shift; do \
		env THREADS=$(PNR_THREADS) CORNER=FF MODE=$$mode PARASITICS=$(TOP_FINAL_SPEF) DB=$(TOP_FINAL_DB) \
			SDC=constraints/lpm_top/$$mode.sdc LANE_VIEWS=$(LANE)/views_routed RESULTS_DIR=$(HOLDBUF)/frozen \
			$(PNR_RUN) scripts/hold_buffers.tcl > $(HOLDBUF)/frozen/$${mode}_FF.log 2>&1 || exit 1; \
	done
	env THREADS=$(PNR_THREADS) CORNER=FF MODE=func PARASITICS=global DB=$(TOP_FINAL_DB) \
		SDC=constraints/lpm_top/func.sdc LANE_VIEWS=$(LANE)/views_routed RESULTS_DIR=$(HOLDBUF)/frozen \
		$(PNR_RUN) scripts/hold_buffers.tcl > $(HOLDBUF)/frozen/func_FF_global.log 2>&1
	python3 scripts/hold_buffers.py $(HOLDBUF)/frozen --liberty $(ASAP7_LIB) --margin 10 \
		--stages placement=$(TOP)/place/lpm_top.v "clock tree=$(TOP)/cts/lpm_top.v" > $(HOLDBUF)/frozen/tables.rst
	env THREADS=$(PNR_THREADS) CORNER=SS DB=$(KIT_TOP_FINAL)/lpm_top.odb SPEF=$(KIT_TOP)/lpm_top.spef \
		SDC=constraints/lpm_top/func.sdc LANE_VIEWS=$(KIT_LANE_VIEWS) FROZEN_NETLIST=$(TOP)/final/lpm_top.v \
		RESULTS_DIR=$(HOLDBUF)/eco $(PNR_RUN) scripts/eco_buffers.tcl > $(HOLDBUF)/eco/added_SS.log 2>&1
	@for variant in "replaced_update 1 update" "replaced_kit 1 kit" "frozen_update 0 update" "frozen_kit 0 kit"; do \
		set -- $$variant; \
		endpoints=""; \
		[ $$1 = replaced_update ] || endpoints=ENDPOINTS=$(HOLDBUF)/eco/failing_replaced_update.json; \
		env THREADS=$(PNR_THREADS) SESSION=$$1 REPLACE=$$2 RC=$$3 $$endpoints FROZEN_DB=$(TOP)/eco/lpm_top.odb \
			LANE_LEF=$(KIT_LANE_VIEWS)/lpm_lane.lef LANE_VIEWS=$(KIT_LANE_VIEWS) SDC=constraints/lpm_top/func.sdc \
			LAYER_RC=build/kit_update/layer_rc.tcl ROOTS=$(HOLDBUF)/eco/roots_SS.tsv RESULTS_DIR=$(HOLDBUF)/eco \
			$(PNR_RUN) scripts/eco_limits.tcl > $(HOLDBUF)/eco/limits_$$1.log 2>&1 || exit 1; \
	done
	python3 scripts/eco_buffers.py $(HOLDBUF)/eco --eco-slack $(KIT_TOP)/slack_global.rpt \
		--routed-spef $(KIT_TOP)/routed.spef --slew 60 > $(HOLDBUF)/eco/tables.rst
	@echo "record-hold-buffers: tables in $(HOLDBUF)/frozen/tables.rst and $(HOLDBUF)/eco/tables.rst"

# the top's cells by the step that made them, from the stage DEFs and netlists
ADDED_CELLS = build/added_cells
ADDED_CELLS_LEFS = $(foreach vt,R L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_LANE_LEF)

record-added-cells:
	@rm -rf $(ADDED_CELLS)
	@mkdir -p $(ADDED_CELLS)
	python3 scripts/added_cells.py --synthesized $(TOP_NETLIST) $(addprefix --lef ,$(ADDED_CELLS_LEFS)) \
		--stage floorplan=floorplan:$(TOP)/floorplan --stage placement=place:$(TOP)/place \
		--stage "clock tree=cts:$(TOP)/cts" --stage routing=route:$(TOP)/route --stage ECO=eco:$(TOP)/eco \
		--stage "frozen top=finish:$(TOP)/final" --stage "kit update's ECO=kit_eco:$(KIT_TOP)" \
		--stage "kit update's top=finish:$(KIT_TOP_FINAL)" --stage "reset bridges' ECO=eco1:$(ECO1_TOP)" \
		--stage "reset bridges' top=finish:$(ECO1_FINAL)" --report "frozen top" --report "reset bridges' top" \
		--hold-split "frozen top" > $(ADDED_CELLS)/tables.rst || { rm -f $(ADDED_CELLS)/tables.rst; exit 1; }
	@echo "record-added-cells: tables in $(ADDED_CELLS)/tables.rst"
