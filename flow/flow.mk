PNR_RUN ?= openroad -exit -no_init -no_splash
VIEWER_RUN ?= openroad -exit -no_init -no_splash
STAMP ?= python3 scripts/stamp.py
LANE ?= build/lpm_lane

LANE_FLOW = flow/lpm_lane
LANE_SDC = constraints/lpm_lane/func.sdc
LANE_NETLIST = $(LANE)/synth/lpm_lane.v
LANE_COMMON = flow/lib/setup.tcl flow/lib/scan.tcl $(LANE_FLOW)/setup.tcl $(LANE_FLOW)/settings.tcl $(PNR_HOOKS)
LANE_CORNERS = SS TT FF

# run a layout script: $(call lane_step,SCRIPT,FOLDER,LOG,ENVIRONMENT)
define lane_step
@echo "$(1) into $(2)"
@mkdir -p $(2)
@env RESULTS_DIR=$(2) $(4) $(PNR_RUN) $(LANE_FLOW)/$(1) > $(2)/$(3) 2>&1 || { tail -30 $(2)/$(3); exit 1; }
endef

.PHONY: floorplan-lane place-lane abstract-lane check-lane-floorplan

$(LANE)/floorplan/lpm_lane.odb $(LANE)/place/lpm_lane.odb $(LANE)/views/lpm_lane_%.lib: PNR_THREADS = 4

floorplan-lane: $(LANE)/floorplan/lpm_lane.odb

$(LANE)/floorplan/inputs.sha: $(LANE_NETLIST) FORCE
	@$(STAMP) $@ --file $(LANE_NETLIST) --file constraints/lpm_lane $(addprefix --file ,$(LANE_COMMON)) \
		--file $(LANE_FLOW)/floorplan.tcl --file $(LANE_FLOW)/pdn.tcl --setting "$(PNR_VERSION)"

$(LANE)/floorplan/lpm_lane.odb: $(LANE)/floorplan/inputs.sha
	$(call lane_step,floorplan.tcl,$(@D),floorplan.log,NETLIST=$(LANE_NETLIST) SDC=$(LANE_SDC))
	@cat $(@D)/outline.rpt

place-lane: $(LANE)/place/lpm_lane.odb $(LANE)/place/lpm_lane.png

$(LANE)/place/inputs.sha: $(LANE)/floorplan/lpm_lane.odb FORCE
	@$(STAMP) $@ --file $(LANE)/floorplan/lpm_lane.odb --file constraints/lpm_lane $(addprefix --file ,$(LANE_COMMON)) \
		--file $(LANE_FLOW)/place.tcl --file $(LANE_FLOW)/scan.tcl --setting "$(PNR_VERSION)"

$(LANE)/place/lpm_lane.odb: $(LANE)/place/inputs.sha
	$(call lane_step,place.tcl,$(@D),place.log,FLOORPLAN_DB=$(LANE)/floorplan/lpm_lane.odb SDC=$(LANE_SDC))
	@cat $(@D)/summary.rpt

$(LANE)/place/lpm_lane.png: $(LANE)/place/lpm_lane.odb $(LANE_FLOW)/picture.tcl
	@env QT_QPA_PLATFORM=offscreen DEF=$(LANE)/place/lpm_lane.def IMAGE=$@ RESOLUTION=0.1 \
		$(VIEWER_RUN) $(LANE_FLOW)/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

check-lane-floorplan: $(LANE)/place/lpm_lane.odb
	python3 scripts/check_floorplan.py lane --floorplan $(LANE)/floorplan/lpm_lane.def --placed $(LANE)/place/lpm_lane.def \
		--chains $(LANE)/place/chains.txt --settings $(LANE_FLOW)/settings.tcl

abstract-lane: $(foreach corner,$(LANE_CORNERS),$(LANE)/views/lpm_lane_$(corner).lib) $(LANE)/views/lpm_lane.lef

$(LANE)/views/inputs.sha: $(LANE)/place/lpm_lane.odb FORCE
	@$(STAMP) $@ --file $(LANE)/place/lpm_lane.odb --file constraints/lpm_lane $(addprefix --file ,$(LANE_COMMON)) \
		--file $(LANE_FLOW)/abstract.tcl --setting "$(PNR_VERSION)"

# each corner in a session of its own, since a session with several corners mixes their clock-to-output delays
$(LANE)/views/lpm_lane_%.lib: $(LANE)/views/inputs.sha
	$(call lane_step,abstract.tcl,$(@D),abstract_$*.log,CORNER=$* PLACE_DB=$(LANE)/place/lpm_lane.odb SDC=$(LANE_SDC))

$(LANE)/views/lpm_lane.lef: $(LANE)/views/lpm_lane_SS.lib

# clock tree, routing and the GDS of the lane
.PHONY: cts-lane route-lane gds-lane views-lane-routed

STREAM_RUN ?= klayout -zz
ASAP7_PLATFORM = $(FLOW_HOME)/platforms/asap7
LANE_LEFS = $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_PLATFORM)/lef/fakeram_256x64.lef $(ASAP7_PLATFORM)/lef/fakeram7_128x64.lef
LANE_CELL_GDS = $(foreach vt,R L SL,$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LANE_VIA_LAYERS = 21/0 25/0 35/0 45/0 55/0

$(LANE)/cts/lpm_lane.odb $(LANE)/final/lpm_lane.odb $(LANE)/views_routed/lpm_lane_%.lib: PNR_THREADS = 4
$(LANE)/route/lpm_lane.odb: PNR_THREADS = 8

# clock checks of a stage's database at every corner: $(call lane_clocks,FOLDER,PARASITICS)
define lane_clocks
@for corner in $(LANE_CORNERS); do \
	env RESULTS_DIR=$(1) CORNER=$$corner DB=$(1)/lpm_lane.odb PARASITICS=$(2) SDC=$(LANE_SDC) \
		$(PNR_RUN) $(LANE_FLOW)/clocks.tcl > $(1)/clocks_$$corner.log 2>&1 || { tail -5 $(1)/clocks_$$corner.log; exit 1; }; \
done
@cat $(foreach corner,$(LANE_CORNERS),$(1)/clocks_$(corner).rpt)
endef

cts-lane: $(LANE)/cts/lpm_lane.odb

$(LANE)/cts/inputs.sha: $(LANE)/place/lpm_lane.odb FORCE
	@$(STAMP) $@ --file $(LANE)/place/lpm_lane.odb --file constraints/lpm_lane $(addprefix --file ,$(LANE_COMMON)) \
		--file $(LANE_FLOW)/scenes.tcl --file $(LANE_FLOW)/cts.tcl --file $(LANE_FLOW)/clocks.tcl --setting "$(PNR_VERSION)"

$(LANE)/cts/lpm_lane.odb: $(LANE)/cts/inputs.sha
	$(call lane_step,cts.tcl,$(@D),cts.log,PLACE_DB=$(LANE)/place/lpm_lane.odb SDC=$(LANE_SDC))
	@cat $(@D)/slack.rpt
	$(call lane_clocks,$(@D),estimated)

route-lane: $(LANE)/route/lpm_lane.odb

$(LANE)/route/inputs.sha: $(LANE)/cts/lpm_lane.odb FORCE
	@$(STAMP) $@ --file $(LANE)/cts/lpm_lane.odb --file constraints/lpm_lane $(addprefix --file ,$(LANE_COMMON)) \
		--file $(LANE_FLOW)/scenes.tcl --file $(LANE_FLOW)/route.tcl --file $(LANE_FLOW)/clocks.tcl --setting "$(PNR_VERSION)"

$(LANE)/route/lpm_lane.odb: $(LANE)/route/inputs.sha
	$(call lane_step,route.tcl,$(@D),route.log,CTS_DB=$(LANE)/cts/lpm_lane.odb SDC=$(LANE_SDC))
	@cat $(@D)/slack.rpt
	$(call lane_clocks,$(@D),extracted)

gds-lane: $(LANE)/final/lpm_lane.gds $(LANE)/final/lpm_lane.png

$(LANE)/final/inputs.sha: $(LANE)/route/lpm_lane.odb FORCE
	@$(STAMP) $@ --file $(LANE)/route/lpm_lane.odb $(addprefix --file ,$(LANE_COMMON) $(LANE_CELL_GDS)) \
		--file $(LANE_FLOW)/finish.tcl --file $(LANE_FLOW)/stream.py --setting "$(PNR_VERSION)" --setting "$$($(STREAM_RUN) -v)"

$(LANE)/final/lpm_lane.odb: $(LANE)/final/inputs.sha
	$(call lane_step,finish.tcl,$(@D),finish.log,ROUTE_DB=$(LANE)/route/lpm_lane.odb)

# the kit ships no layout for its fakeram SRAMs, so they stream as empty cells
$(LANE)/final/lpm_lane.gds: $(LANE)/final/lpm_lane.odb
	@$(STREAM_RUN) -r $(LANE_FLOW)/stream.py -rd technology=$(ASAP7_PLATFORM)/KLayout/asap7.lyt -rd def=$(@D)/lpm_lane.def \
		-rd "lefs=$(LANE_LEFS)" -rd "gds=$(LANE_CELL_GDS)" -rd "empty=fakeram*" -rd "via_layers=$(LANE_VIA_LAYERS)" -rd out=$@ \
		> $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	@tail -1 $(@D)/stream.log

$(LANE)/final/lpm_lane.png: $(LANE)/final/lpm_lane.odb $(LANE_FLOW)/routed_picture.tcl
	@env QT_QPA_PLATFORM=offscreen DEF=$(@D)/lpm_lane.def IMAGE=$@ RESOLUTION=0.08 \
		$(VIEWER_RUN) $(LANE_FLOW)/routed_picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

views-lane-routed: $(foreach corner,$(LANE_CORNERS),$(LANE)/views_routed/lpm_lane_$(corner).lib) $(LANE)/views_routed/lpm_lane.lef

$(LANE)/views_routed/inputs.sha: $(LANE)/route/lpm_lane.odb FORCE
	@$(STAMP) $@ --file $(LANE)/route/lpm_lane.odb --file constraints/lpm_lane $(addprefix --file ,$(LANE_COMMON)) \
		--file $(LANE_FLOW)/scenes.tcl --file $(LANE_FLOW)/routed_views.tcl --setting "$(PNR_VERSION)"

# each corner in a session of its own, as for the placed views
$(LANE)/views_routed/lpm_lane_%.lib: $(LANE)/views_routed/inputs.sha
	$(call lane_step,routed_views.tcl,$(@D),views_$*.log,CORNER=$* ROUTE_DB=$(LANE)/route/lpm_lane.odb SDC=$(LANE_SDC))

$(LANE)/views_routed/lpm_lane.lef: $(LANE)/views_routed/lpm_lane_SS.lib

include flow/lpm_top/top.mk
include flow/kit_update.mk
include flow/kit_eco.mk
include flow/handoff.mk

# the default build takes both levels through placement and the lane to its GDS
all: place-lane check-lane-floorplan abstract-lane place-top gds-lane views-lane-routed

# small pictures of the placed levels for the documents, drawn from the placed DEFs
.PHONY: pictures

pictures: doc/images/lpm_lane_place.png doc/images/lpm_top_place.png doc/images/lpm_lane_final.png doc/images/lpm_top_final.png

doc/images/lpm_lane_place.png: $(LANE)/place/lpm_lane.odb $(LANE_FLOW)/picture.tcl
	@mkdir -p $(@D)
	@env QT_QPA_PLATFORM=offscreen DEF=$(LANE)/place/lpm_lane.def IMAGE=$@ RESOLUTION=0.2 \
		$(VIEWER_RUN) $(LANE_FLOW)/picture.tcl > $(LANE)/place/doc_picture.log 2>&1 || { tail -20 $(LANE)/place/doc_picture.log; exit 1; }

doc/images/lpm_top_place.png: $(TOP)/place/lpm_top.odb $(TOP_FLOW)/picture.tcl
	@mkdir -p $(@D)
	@env QT_QPA_PLATFORM=offscreen LANE_LEF=$(TOP_LANE_LEF) DEF=$(TOP)/place/lpm_top.def IMAGE=$@ SUPPLIES=0 RESOLUTION=0.5 \
		$(VIEWER_RUN) $(TOP_FLOW)/picture.tcl > $(TOP)/place/doc_picture.log 2>&1 || { tail -20 $(TOP)/place/doc_picture.log; exit 1; }

# the routed levels, from their final DEFs
doc/images/lpm_lane_final.png: $(LANE)/final/lpm_lane.odb $(LANE_FLOW)/routed_picture.tcl
	@mkdir -p $(@D)
	@env QT_QPA_PLATFORM=offscreen DEF=$(LANE)/final/lpm_lane.def IMAGE=$@ RESOLUTION=0.2 \
		$(VIEWER_RUN) $(LANE_FLOW)/routed_picture.tcl > $(LANE)/final/doc_picture.log 2>&1 || { tail -20 $(LANE)/final/doc_picture.log; exit 1; }

doc/images/lpm_top_final.png: $(TOP)/final/lpm_top.odb $(TOP_FLOW)/routed_picture.tcl
	@mkdir -p $(@D)
	@env QT_QPA_PLATFORM=offscreen $(TOP_LANE_ENV) DEF=$(TOP)/final/lpm_top.def IMAGE=$@ RESOLUTION=0.45 \
		$(VIEWER_RUN) $(TOP_FLOW)/routed_picture.tcl > $(TOP)/final/doc_picture.log 2>&1 || { tail -20 $(TOP)/final/doc_picture.log; exit 1; }
include flow/records.mk
