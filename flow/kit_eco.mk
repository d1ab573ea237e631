# the kit update's ECO, run on the frozen databases, which make builds as before
.PHONY: kit-eco kit-eco-lane kit-views-lane kit-gds-lane kit-eco-top kit-gds-top

KIT_LANE = $(LANE)/kit_eco
KIT_LANE_FINAL = $(LANE)/kit_final
KIT_LANE_VIEWS = $(LANE)/views_kit
KIT_TOP = $(TOP)/kit_eco
KIT_TOP_FINAL = $(TOP)/kit_final
KIT_FROZEN_LANE_DB = $(LANE)/final/lpm_lane.odb
KIT_FROZEN_TOP_DB = $(TOP)/eco/lpm_top.odb
KIT_ENV = KIT_DONT_USE=$(KIT_UPDATE)/dont_use.txt LAYER_RC=$(KIT_UPDATE)/layer_rc.tcl KIT_RULES=$(KIT_UPDATE)/rcx_patterns.rules
KIT_COMMON = flow/lib/kit_eco.tcl $(KIT_UPDATE_OUTPUTS)

kit-eco: kit-gds-lane kit-views-lane kit-gds-top

$(KIT_LANE)/lpm_lane.odb $(KIT_TOP)/lpm_top.odb: PNR_THREADS = 8
$(KIT_LANE_FINAL)/lpm_lane.odb $(KIT_LANE_VIEWS)/lpm_lane_%.lib $(KIT_TOP_FINAL)/lpm_top.odb: PNR_THREADS = 4

# lane
kit-eco-lane: $(KIT_LANE)/lpm_lane.odb

$(KIT_LANE)/inputs.sha: $(KIT_FROZEN_LANE_DB) $(KIT_UPDATE_OUTPUTS) FORCE
	@$(STAMP) $@ --file $(KIT_FROZEN_LANE_DB) --file constraints/lpm_lane $(addprefix --file ,$(LANE_COMMON) $(KIT_COMMON)) \
		--file $(LANE_FLOW)/scenes.tcl --file $(LANE_FLOW)/kit_eco.tcl --file $(LANE_FLOW)/clocks.tcl --file $(LANE_FLOW)/kit_clocks.tcl \
		--setting "$(PNR_VERSION)"

$(KIT_LANE)/lpm_lane.odb: $(KIT_LANE)/inputs.sha
	$(call lane_step,kit_eco.tcl,$(@D),kit_eco.log,FROZEN_DB=$(KIT_FROZEN_LANE_DB) SDC=$(LANE_SDC) $(KIT_ENV))
	@for corner in $(LANE_CORNERS); do \
		env RESULTS_DIR=$(@D) CORNER=$$corner DB=$@ PARASITICS=extracted SDC=$(LANE_SDC) $(KIT_ENV) \
			$(PNR_RUN) $(LANE_FLOW)/kit_clocks.tcl > $(@D)/clocks_$$corner.log 2>&1 || { tail -5 $(@D)/clocks_$$corner.log; exit 1; }; \
	done
	@cat $(foreach corner,$(LANE_CORNERS),$(@D)/clocks_$(corner).rpt)

kit-gds-lane: $(KIT_LANE_FINAL)/lpm_lane.gds $(KIT_LANE_FINAL)/lpm_lane.png

$(KIT_LANE_FINAL)/inputs.sha: $(KIT_LANE)/lpm_lane.odb FORCE
	@$(STAMP) $@ --file $(KIT_LANE)/lpm_lane.odb $(addprefix --file ,$(LANE_COMMON) $(LANE_CELL_GDS)) \
		--file $(LANE_FLOW)/finish.tcl --file $(LANE_FLOW)/stream.py --setting "$(PNR_VERSION)" --setting "$$($(STREAM_RUN) -v)"

$(KIT_LANE_FINAL)/lpm_lane.odb: $(KIT_LANE_FINAL)/inputs.sha
	$(call lane_step,finish.tcl,$(@D),finish.log,ROUTE_DB=$(KIT_LANE)/lpm_lane.odb)

$(KIT_LANE_FINAL)/lpm_lane.gds: $(KIT_LANE_FINAL)/lpm_lane.odb
	@$(STREAM_RUN) -r $(LANE_FLOW)/stream.py -rd technology=$(ASAP7_PLATFORM)/KLayout/asap7.lyt -rd def=$(@D)/lpm_lane.def \
		-rd "lefs=$(LANE_LEFS)" -rd "gds=$(LANE_CELL_GDS)" -rd "empty=fakeram*" -rd "via_layers=$(LANE_VIA_LAYERS)" -rd out=$@ \
		> $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	@tail -1 $(@D)/stream.log

$(KIT_LANE_FINAL)/lpm_lane.png: $(KIT_LANE_FINAL)/lpm_lane.odb $(LANE_FLOW)/routed_picture.tcl
	@env QT_QPA_PLATFORM=offscreen DEF=$(@D)/lpm_lane.def IMAGE=$@ RESOLUTION=0.08 \
		$(VIEWER_RUN) $(LANE_FLOW)/routed_picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# the lane's views for the top, each corner in a session of its own
kit-views-lane: $(foreach corner,$(LANE_CORNERS),$(KIT_LANE_VIEWS)/lpm_lane_$(corner).lib) $(KIT_LANE_VIEWS)/lpm_lane.lef

$(KIT_LANE_VIEWS)/inputs.sha: $(KIT_LANE)/lpm_lane.odb FORCE
	@$(STAMP) $@ --file $(KIT_LANE)/lpm_lane.odb --file constraints/lpm_lane $(addprefix --file ,$(LANE_COMMON) $(KIT_COMMON)) \
		--file $(LANE_FLOW)/scenes.tcl --file $(LANE_FLOW)/routed_views.tcl --file $(LANE_FLOW)/kit_views.tcl --setting "$(PNR_VERSION)"

$(KIT_LANE_VIEWS)/lpm_lane_%.lib: $(KIT_LANE_VIEWS)/inputs.sha
	$(call lane_step,kit_views.tcl,$(@D),views_$*.log,CORNER=$* ROUTE_DB=$(KIT_LANE)/lpm_lane.odb SDC=$(LANE_SDC) $(KIT_ENV))

$(KIT_LANE_VIEWS)/lpm_lane.lef: $(KIT_LANE_VIEWS)/lpm_lane_SS.lib

# top, with the lane's new views in place of the frozen ones
KIT_TOP_LANE_VIEW_FILES = $(KIT_LANE_VIEWS)/lpm_lane.lef $(foreach corner,$(TOP_CORNERS),$(KIT_LANE_VIEWS)/lpm_lane_$(corner).lib)
KIT_TOP_LANE_ENV = LANE_LEF=$(KIT_LANE_VIEWS)/lpm_lane.lef LANE_VIEWS=$(KIT_LANE_VIEWS)

kit-eco-top: $(KIT_TOP)/lpm_top.odb

$(KIT_TOP)/inputs.sha: $(KIT_FROZEN_TOP_DB) $(KIT_TOP_LANE_VIEW_FILES) $(KIT_LANE)/lpm_lane.odb FORCE
	@$(STAMP) $@ --file $(KIT_FROZEN_TOP_DB) --file constraints/lpm_top \
		$(addprefix --file ,$(KIT_TOP_LANE_VIEW_FILES) $(TOP_LATE_COMMON) $(TOP_CHECKS) $(KIT_COMMON)) \
		--file $(KIT_LANE)/lpm_lane.v --file $(KIT_LANE)/lpm_lane.spef --file $(TOP_FLOW)/flat.tcl \
		--file $(TOP_FLOW)/kit_eco.tcl --file $(TOP_FLOW)/clocks.tcl --setting "$(PNR_VERSION)"

$(KIT_TOP)/lpm_top.odb: $(KIT_TOP)/inputs.sha
	@diff <(grep -v generated-by $(TOP_LANE_LEF)) <(grep -v generated-by $(KIT_LANE_VIEWS)/lpm_lane.lef) > /dev/null || \
		{ echo "$(KIT_LANE_VIEWS)/lpm_lane.lef differs from the abstract that the floorplan holds"; exit 1; }
	$(call top_step,kit_eco.tcl,$(@D),kit_eco.log,FROZEN_DB=$(KIT_FROZEN_TOP_DB) $(KIT_TOP_LANE_ENV) $(KIT_ENV))
	@for corner in $(TOP_CORNERS); do \
		env RESULTS_DIR=$(@D) CORNER=$$corner DB=$@ PARASITICS=$(@D)/lpm_top.spef SDC=$(TOP_SDC) $(KIT_TOP_LANE_ENV) \
			$(PNR_RUN) $(TOP_FLOW)/clocks.tcl > $(@D)/clocks_$$corner.log 2>&1 || { tail -5 $(@D)/clocks_$$corner.log; exit 1; }; \
		env RESULTS_DIR=$(@D) CORNER=$$corner TOP_NETLIST=$(@D)/lpm_top.v TOP_SPEF=$(@D)/lpm_top.spef \
			LANE_NETLIST=$(KIT_LANE)/lpm_lane.v LANE_SPEF=$(KIT_LANE)/lpm_lane.spef SDC=$(TOP_SDC) \
			$(PNR_RUN) $(TOP_FLOW)/flat.tcl > $(@D)/flat_$$corner.log 2>&1 || { tail -5 $(@D)/flat_$$corner.log; exit 1; }; \
	done
	@cat $(foreach corner,$(TOP_CORNERS),$(@D)/clocks_$(corner).rpt $(@D)/flat_$(corner).rpt)
	python3 scripts/check_floorplan_top.py $(@D)/lpm_top.def $(TOP_LANE_LEF)

kit-gds-top: $(KIT_TOP_FINAL)/lpm_top.gds $(KIT_TOP_FINAL)/lpm_top.png

KIT_TOP_STREAM_LEFS = $(filter-out $(TOP_LANE_VIEWS)/lpm_lane.lef,$(TOP_STREAM_LEFS)) $(KIT_LANE_VIEWS)/lpm_lane.lef

$(KIT_TOP_FINAL)/inputs.sha: $(KIT_TOP)/lpm_top.odb $(KIT_LANE_FINAL)/lpm_lane.gds FORCE
	@$(STAMP) $@ --file $(KIT_TOP)/lpm_top.odb --file $(KIT_LANE_FINAL)/lpm_lane.gds \
		$(addprefix --file ,$(TOP_LATE_COMMON) $(TOP_CELL_GDS) $(KIT_TOP_STREAM_LEFS)) \
		--file $(TOP_FLOW)/finish.tcl --file $(TOP_FLOW)/stream.py --setting "$(PNR_VERSION)" --setting "$$($(STREAM_RUN) -v)"

$(KIT_TOP_FINAL)/lpm_top.odb: $(KIT_TOP_FINAL)/inputs.sha
	$(call top_step,finish.tcl,$(@D),finish.log,ROUTE_DB=$(KIT_TOP)/lpm_top.odb $(KIT_TOP_LANE_ENV))

$(KIT_TOP_FINAL)/lpm_top.gds: $(KIT_TOP_FINAL)/lpm_top.odb
	@$(STREAM_RUN) -r $(TOP_FLOW)/stream.py -rd technology=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd def=$(@D)/lpm_top.def \
		-rd "lefs=$(KIT_TOP_STREAM_LEFS)" -rd "gds=$(TOP_CELL_GDS)" -rd lane_gds=$(KIT_LANE_FINAL)/lpm_lane.gds -rd lane_cell=lpm_lane \
		-rd "via_layers=$(TOP_VIA_LAYERS)" -rd out=$@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	@tail -1 $(@D)/stream.log

$(KIT_TOP_FINAL)/lpm_top.png: $(KIT_TOP_FINAL)/lpm_top.odb $(TOP_FLOW)/routed_picture.tcl
	@env QT_QPA_PLATFORM=offscreen $(KIT_TOP_LANE_ENV) DEF=$(@D)/lpm_top.def IMAGE=$@ RESOLUTION=0.12 \
		$(VIEWER_RUN) $(TOP_FLOW)/routed_picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# pictures of both levels after the ECO, for the documents
pictures: doc/images/lpm_lane_kit.png doc/images/lpm_top_kit.png

doc/images/lpm_lane_kit.png: $(KIT_LANE_FINAL)/lpm_lane.odb $(LANE_FLOW)/routed_picture.tcl
	@mkdir -p $(@D)
	@env QT_QPA_PLATFORM=offscreen DEF=$(KIT_LANE_FINAL)/lpm_lane.def IMAGE=$@ RESOLUTION=0.2 \
		$(VIEWER_RUN) $(LANE_FLOW)/routed_picture.tcl > $(KIT_LANE_FINAL)/doc_picture.log 2>&1 || { tail -20 $(KIT_LANE_FINAL)/doc_picture.log; exit 1; }

doc/images/lpm_top_kit.png: $(KIT_TOP_FINAL)/lpm_top.odb $(TOP_FLOW)/routed_picture.tcl
	@mkdir -p $(@D)
	@env QT_QPA_PLATFORM=offscreen $(KIT_TOP_LANE_ENV) DEF=$(KIT_TOP_FINAL)/lpm_top.def IMAGE=$@ RESOLUTION=0.45 \
		$(VIEWER_RUN) $(TOP_FLOW)/routed_picture.tcl > $(KIT_TOP_FINAL)/doc_picture.log 2>&1 || { tail -20 $(KIT_TOP_FINAL)/doc_picture.log; exit 1; }
