# the run records' tables that come from the layouts, written again from the databases in build/ as they stand
.PHONY: record-hold-buffers record-hold-buffers-r2 record-setup-buffers-r2 record-added-cells

HOLDBUF = build/holdbuf

record-hold-buffers: PNR_THREADS = 2

record-hold-buffers:
	@rm -rf $(HOLDBUF)/frozen $(HOLDBUF)/eco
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

# the re-implemented top's hold cells in the same classes, beside the frozen top's figures as its record gives them
# its stages are rebuilt in place, so their files are first copied together, each stage checked against the
# database that the next one was built from, and the sessions read the copies
R2_HOLDBUF = $(HOLDBUF)/r2
R2_HOLDBUF_INPUTS = $(R2_HOLDBUF)/inputs
R2_HOLD_NAMES = ^(hold|tap_delay|ready_delay)[0-9]+$$
R2_DESIGNED_DELAY = ^(tap|ready)_delay[0-9]+$$
R2_HOLDBUF_ENV = THREADS=$(PNR_THREADS) CORNER=FF DB=$(R2_HOLDBUF_INPUTS)/final/lpm_top.odb LANE_VIEWS=$(R2_LANE_VIEWS) \
	'HOLD_NAMES=$(R2_HOLD_NAMES)' 'DESIGNED_DELAY=$(R2_DESIGNED_DELAY)' RESULTS_DIR=$(R2_HOLDBUF)

record-hold-buffers-r2: PNR_THREADS = 2

record-hold-buffers-r2:
	@rm -rf $(R2_HOLDBUF)
	@mkdir -p $(R2_HOLDBUF)
	python3 scripts/hold_buffers.py snapshot $(R2_HOLDBUF_INPUTS) \
		--stages placement=$(R2_TOP)/place tree=$(R2_TOP)/tree cts=$(R2_TOP)/cts routing=$(R2_TOP)/route \
			hold=$(R2_TOP)/hold egress=$(R2_TOP)/egress flush=$(R2_TOP)/flush final=$(R2_FINAL) \
		--take $(addprefix $(R2_TOP)/,place/lpm_top.v cts/lpm_top.v route/lpm_top.v hold/lpm_top.v flush/lpm_top.spef \
			hold/hold_repair.rpt hold/hold_failing.rpt) $(R2_FINAL)/lpm_top.odb \
		--take-current $(R2_TOP)/cts/tap_delay.rpt $(R2_TOP)/hold/tap_delay.rpt
	@for mode in func shift; do \
		env $(R2_HOLDBUF_ENV) MODE=$$mode PARASITICS=$(R2_HOLDBUF_INPUTS)/flush/lpm_top.spef SDC=constraints/lpm_top/$$mode.sdc \
			$(PNR_RUN) scripts/hold_buffers.tcl > $(R2_HOLDBUF)/$${mode}_FF.log 2>&1 \
			|| { tail -5 $(R2_HOLDBUF)/$${mode}_FF.log; exit 1; }; \
	done
	@env $(R2_HOLDBUF_ENV) MODE=func PARASITICS=global LAYER_RC=$(KIT_UPDATE)/layer_rc.tcl SDC=constraints/lpm_top/func.sdc \
		$(PNR_RUN) scripts/hold_buffers.tcl > $(R2_HOLDBUF)/func_FF_global.log 2>&1 || { tail -5 $(R2_HOLDBUF)/func_FF_global.log; exit 1; }
	python3 scripts/hold_buffers.py $(R2_HOLDBUF) --liberty $(ASAP7_LIB) --margin 10 \
		--stages placement=$(R2_HOLDBUF_INPUTS)/placement/lpm_top.v "clock tree=$(R2_HOLDBUF_INPUTS)/cts/lpm_top.v" \
			routing=$(R2_HOLDBUF_INPUTS)/routing/lpm_top.v --last-stage "hold stage" --hold-names '$(R2_HOLD_NAMES)' \
		--repair-report $(R2_HOLDBUF_INPUTS)/hold/hold_repair.rpt --failing $(R2_HOLDBUF_INPUTS)/hold/hold_failing.rpt \
		--designed-delay "clock tree=$(R2_HOLDBUF_INPUTS)/cts/tap_delay.rpt" "hold stage=$(R2_HOLDBUF_INPUTS)/hold/tap_delay.rpt" \
		--before runs/hold-buffers.rst > $(R2_HOLDBUF)/tables.new || { rm -f $(R2_HOLDBUF)/tables.new; exit 1; }
	@mv $(R2_HOLDBUF)/tables.new $(R2_HOLDBUF)/tables.rst
	@echo "record-hold-buffers-r2: tables in $(R2_HOLDBUF)/tables.rst"

# each cell of the re-implemented top's setup repairs, with the endpoints that failed before that repair and that its outputs reach
R2_SETUPBUF = build/setupbuf/r2
R2_SETUP_STAGES = cts route hold

record-setup-buffers-r2: PNR_THREADS = 2

record-setup-buffers-r2:
	@rm -rf $(R2_SETUPBUF)
	@mkdir -p $(R2_SETUPBUF)
	@for stage in $(R2_SETUP_STAGES); do \
		env THREADS=$(PNR_THREADS) STAGE=$$stage DB=$(R2_TOP)/$$stage/lpm_top.odb FAILING=$(R2_TOP)/$$stage/setup_failing.rpt \
			REPAIR=$(R2_TOP)/$$stage/setup_repair.rpt LANE_VIEWS=$(R2_LANE_VIEWS) RESULTS_DIR=$(R2_SETUPBUF) \
			$(PNR_RUN) scripts/setup_buffers.tcl > $(R2_SETUPBUF)/$$stage.log 2>&1 \
			|| { tail -5 $(R2_SETUPBUF)/$$stage.log; exit 1; }; \
		echo "$$stage: $$(tail -1 $(R2_SETUPBUF)/$$stage.rpt)"; \
	done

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
