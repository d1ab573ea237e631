TOP ?= build/lpm_top
LANE ?= build/lpm_lane

TOP_FLOW = flow/lpm_top
TOP_SDC = constraints/lpm_top/func.sdc
TOP_NETLIST = $(TOP)/synth/lpm_top.v
TOP_LANE_LEF = $(LANE)/views/lpm_lane.lef
TOP_LANE_LIB = $(LANE)/views/lpm_lane_SS.lib
TOP_COMMON = flow/lib/setup.tcl flow/lib/scan.tcl flow/lib/top_floorplan.tcl flow/lib/top_scan.tcl $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/settings.tcl $(PNR_HOOKS)
TOP_CHECKS = scripts/check_floorplan_top.py scripts/def_shapes.py

# run a layout script: $(call top_step,SCRIPT,FOLDER,LOG,ENVIRONMENT)
define top_step
@echo "$(1) into $(2)"
@mkdir -p $(2)
@env RESULTS_DIR=$(2) LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(TOP_LANE_LIB) SDC=$(TOP_SDC) $(4) \
	$(PNR_RUN) $(TOP_FLOW)/$(1) > $(2)/$(3) 2>&1 || { tail -30 $(2)/$(3); exit 1; }
endef

# draw a layout: $(call top_picture,DEF,IMAGE,SUPPLIES)
define top_picture
@env QT_QPA_PLATFORM=offscreen LANE_LEF=$(TOP_LANE_LEF) DEF=$(1) IMAGE=$(2) SUPPLIES=$(3) RESOLUTION=0.12 \
	$(VIEWER_RUN) $(TOP_FLOW)/picture.tcl > $(2:.png=_picture.log) 2>&1 || { tail -20 $(2:.png=_picture.log); exit 1; }
endef

.PHONY: floorplan-top place-top

$(TOP)/floorplan/lpm_top.odb $(TOP)/place/lpm_top.odb: PNR_THREADS = 4

floorplan-top: $(TOP)/floorplan/lpm_top.odb $(TOP)/floorplan/power_sources.toml $(TOP)/floorplan/lpm_top.png

$(TOP)/floorplan/inputs.sha: $(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_LANE_LIB) FORCE
	@$(STAMP) $@ --file $(TOP_NETLIST) --file $(TOP_LANE_LEF) --file $(TOP_LANE_LIB) --file constraints/lpm_top \
		$(addprefix --file ,$(TOP_COMMON) $(TOP_CHECKS)) --file $(TOP_FLOW)/floorplan.tcl --file $(TOP_FLOW)/pdn.tcl \
		--setting "$(PNR_VERSION)"

$(TOP)/floorplan/lpm_top.odb: $(TOP)/floorplan/inputs.sha
	$(call top_step,floorplan.tcl,$(@D),floorplan.log,NETLIST=$(TOP_NETLIST))
	@cat $(@D)/outline.rpt
	python3 scripts/check_floorplan_top.py $(@D)/lpm_top.def $(TOP_LANE_LEF)

# bump feed points for the sign-off configuration's power.sources
$(TOP)/floorplan/power_sources.toml: $(TOP)/floorplan/lpm_top.odb scripts/bump_sources.py scripts/def_shapes.py
	python3 scripts/bump_sources.py $(<D)/lpm_top.def $@

$(TOP)/floorplan/lpm_top.png: $(TOP)/floorplan/lpm_top.odb $(TOP_FLOW)/picture.tcl
	$(call top_picture,$(<D)/lpm_top.def,$@,1)

place-top: $(TOP)/place/lpm_top.odb $(TOP)/place/lpm_top.png

$(TOP)/place/inputs.sha: $(TOP)/floorplan/lpm_top.odb FORCE
	@$(STAMP) $@ --file $(TOP)/floorplan/lpm_top.odb --file $(TOP_LANE_LIB) --file constraints/lpm_top \
		$(addprefix --file ,$(TOP_COMMON) $(TOP_CHECKS)) --file $(TOP_FLOW)/place.tcl --setting "$(PNR_VERSION)"

$(TOP)/place/lpm_top.odb: $(TOP)/place/inputs.sha
	$(call top_step,place.tcl,$(@D),place.log,FLOORPLAN_DB=$(TOP)/floorplan/lpm_top.odb)
	@cat $(@D)/summary.rpt
	python3 scripts/check_floorplan_top.py $(@D)/lpm_top.def $(TOP_LANE_LEF)

$(TOP)/place/lpm_top.png: $(TOP)/place/lpm_top.odb $(TOP_FLOW)/picture.tcl
	$(call top_picture,$(<D)/lpm_top.def,$@,0)

# clock tree, routing, the ECO and the GDS of the top
.PHONY: cts-top route-top eco-top gds-top

TOP_CORNERS = SS TT FF
TOP_LATE_COMMON = $(TOP_COMMON) $(TOP_FLOW)/route_settings.tcl $(TOP_FLOW)/scenes.tcl
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
STREAM_RUN ?= klayout -zz

# the clock tree and everything after it take the routed lane's views, which make builds first
TOP_LANE_VIEWS = $(LANE)/views_routed
TOP_LANE_VIEW_FILES = $(TOP_LANE_VIEWS)/lpm_lane.lef $(foreach corner,$(TOP_CORNERS),$(TOP_LANE_VIEWS)/lpm_lane_$(corner).lib)
TOP_LANE_ENV = LANE_LEF=$(TOP_LANE_VIEWS)/lpm_lane.lef LANE_VIEWS=$(TOP_LANE_VIEWS)
TOP_LANE_DB = $(LANE)/route/lpm_lane.odb
TOP_LANE_NETLIST = $(LANE)/route/lpm_lane.v
TOP_LANE_SPEF = $(TOP)/lane/lpm_lane.spef
TOP_LANE_GDS = $(LANE)/final/lpm_lane.gds
TOP_FLAT_INPUTS = $(TOP_LANE_SPEF) $(TOP_LANE_NETLIST) $(TOP_FLOW)/flat.tcl

TOP_STREAM_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_LANE_VIEWS)/lpm_lane.lef
TOP_CELL_GDS = $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_VIA_LAYERS = 21/0 25/0 35/0 45/0 55/0 65/0 75/0 85/0

$(TOP)/cts/lpm_top.odb $(TOP)/final/lpm_top.odb $(TOP_LANE_SPEF): PNR_THREADS = 4
$(TOP)/route/lpm_top.odb $(TOP)/eco/lpm_top.odb: PNR_THREADS = 8

# the floorplan holds the lane as its placed abstract, which the routed one must equal
define top_lane_abstract
@diff <(grep -v generated-by $(TOP_LANE_LEF)) <(grep -v generated-by $(TOP_LANE_VIEWS)/lpm_lane.lef) > /dev/null || \
	{ echo "$(TOP_LANE_VIEWS)/lpm_lane.lef differs from the abstract that the floorplan holds"; exit 1; }
endef

# clock checks of a stage's database at every corner: $(call top_clocks,FOLDER,PARASITICS)
define top_clocks
@for corner in $(TOP_CORNERS); do \
	env RESULTS_DIR=$(1) CORNER=$$corner DB=$(1)/lpm_top.odb PARASITICS=$(2) SDC=$(TOP_SDC) $(TOP_LANE_ENV) \
		$(PNR_RUN) $(TOP_FLOW)/clocks.tcl > $(1)/clocks_$$corner.log 2>&1 || { tail -5 $(1)/clocks_$$corner.log; exit 1; }; \
done
@cat $(foreach corner,$(TOP_CORNERS),$(1)/clocks_$(corner).rpt)
endef

# flat timing of the routed top with the lane's netlist, which checks that lane and top registers are clocked together
define top_flat
@for corner in $(TOP_CORNERS); do \
	env RESULTS_DIR=$(1) CORNER=$$corner TOP_NETLIST=$(1)/lpm_top.v TOP_SPEF=$(1)/lpm_top.spef \
		LANE_NETLIST=$(TOP_LANE_NETLIST) LANE_SPEF=$(TOP_LANE_SPEF) SDC=$(TOP_SDC) \
		$(PNR_RUN) $(TOP_FLOW)/flat.tcl > $(1)/flat_$$corner.log 2>&1 || { tail -5 $(1)/flat_$$corner.log; exit 1; }; \
done
@cat $(foreach corner,$(TOP_CORNERS),$(1)/flat_$(corner).rpt)
endef

cts-top: $(TOP)/cts/lpm_top.odb

$(TOP)/cts/inputs.sha: $(TOP)/place/lpm_top.odb $(TOP_LANE_VIEW_FILES) FORCE
	@$(STAMP) $@ --file $(TOP)/place/lpm_top.odb --file constraints/lpm_top \
		$(addprefix --file ,$(TOP_LANE_VIEW_FILES) $(TOP_LATE_COMMON) $(TOP_CHECKS)) \
		--file $(TOP_FLOW)/cts.tcl --file $(TOP_FLOW)/clocks.tcl --setting "$(PNR_VERSION)"

$(TOP)/cts/lpm_top.odb: $(TOP)/cts/inputs.sha
	$(top_lane_abstract)
	$(call top_step,cts.tcl,$(@D),cts.log,PLACE_DB=$(TOP)/place/lpm_top.odb $(TOP_LANE_ENV))
	@cat $(@D)/balance.rpt $(@D)/slack.rpt
	$(call top_clocks,$(@D),estimated)
	python3 scripts/check_floorplan_top.py $(@D)/lpm_top.def $(TOP_LANE_LEF)

route-top: $(TOP)/route/lpm_top.odb

# the lane's routed wires for the flat timing
$(TOP)/lane/inputs.sha: $(TOP_LANE_DB) FORCE
	@$(STAMP) $@ --file $(TOP_LANE_DB) $(addprefix --file ,$(TOP_COMMON)) --file $(TOP_FLOW)/lane_spef.tcl --setting "$(PNR_VERSION)"

$(TOP_LANE_SPEF): $(TOP)/lane/inputs.sha
	$(call top_step,lane_spef.tcl,$(@D),extract.log,LANE_DB=$(TOP_LANE_DB))

$(TOP)/route/inputs.sha: $(TOP)/cts/lpm_top.odb $(TOP_FLAT_INPUTS) FORCE
	@$(STAMP) $@ --file $(TOP)/cts/lpm_top.odb --file constraints/lpm_top \
		$(addprefix --file ,$(TOP_LANE_VIEW_FILES) $(TOP_LATE_COMMON) $(TOP_CHECKS) $(TOP_FLAT_INPUTS)) \
		--file $(TOP_FLOW)/route.tcl --file $(TOP_FLOW)/clocks.tcl --setting "$(PNR_VERSION)"

$(TOP)/route/lpm_top.odb: $(TOP)/route/inputs.sha
	$(top_lane_abstract)
	$(call top_step,route.tcl,$(@D),route.log,CTS_DB=$(TOP)/cts/lpm_top.odb $(TOP_LANE_ENV))
	@cat $(@D)/balance.rpt $(@D)/slack.rpt
	$(call top_clocks,$(@D),$(@D)/lpm_top.spef)
	$(call top_flat,$(@D))
	python3 scripts/check_floorplan_top.py $(@D)/lpm_top.def $(TOP_LANE_LEF)

# timing repair on the routed database for the last misses
eco-top: $(TOP)/eco/lpm_top.odb

$(TOP)/eco/inputs.sha: $(TOP)/route/lpm_top.odb $(TOP_FLAT_INPUTS) FORCE
	@$(STAMP) $@ --file $(TOP)/route/lpm_top.odb --file constraints/lpm_top \
		$(addprefix --file ,$(TOP_LANE_VIEW_FILES) $(TOP_LATE_COMMON) $(TOP_CHECKS) $(TOP_FLAT_INPUTS)) \
		--file $(TOP_FLOW)/eco.tcl --file $(TOP_FLOW)/clocks.tcl --setting "$(PNR_VERSION)"

$(TOP)/eco/lpm_top.odb: $(TOP)/eco/inputs.sha
	$(top_lane_abstract)
	$(call top_step,eco.tcl,$(@D),eco.log,ROUTE_DB=$(TOP)/route/lpm_top.odb $(TOP_LANE_ENV))
	@cat $(@D)/eco.rpt
	$(call top_clocks,$(@D),$(@D)/lpm_top.spef)
	$(call top_flat,$(@D))
	python3 scripts/check_floorplan_top.py $(@D)/lpm_top.def $(TOP_LANE_LEF)

gds-top: $(TOP)/final/lpm_top.gds $(TOP)/final/lpm_top.png $(TOP)/floorplan/power_sources.toml

$(TOP)/final/inputs.sha: $(TOP)/eco/lpm_top.odb $(TOP_LANE_GDS) FORCE
	@$(STAMP) $@ --file $(TOP)/eco/lpm_top.odb --file $(TOP_LANE_GDS) \
		$(addprefix --file ,$(TOP_LATE_COMMON) $(TOP_CELL_GDS) $(TOP_STREAM_LEFS)) \
		--file $(TOP_FLOW)/finish.tcl --file $(TOP_FLOW)/stream.py --setting "$(PNR_VERSION)" --setting "$$($(STREAM_RUN) -v)"

$(TOP)/final/lpm_top.odb: $(TOP)/final/inputs.sha
	$(call top_step,finish.tcl,$(@D),finish.log,ROUTE_DB=$(TOP)/eco/lpm_top.odb $(TOP_LANE_ENV))

# the lane keeps its own cells, and its kit cells are checked against the kit's
$(TOP)/final/lpm_top.gds: $(TOP)/final/lpm_top.odb
	@$(STREAM_RUN) -r $(TOP_FLOW)/stream.py -rd technology=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd def=$(@D)/lpm_top.def \
		-rd "lefs=$(TOP_STREAM_LEFS)" -rd "gds=$(TOP_CELL_GDS)" -rd lane_gds=$(TOP_LANE_GDS) -rd lane_cell=lpm_lane \
		-rd "via_layers=$(TOP_VIA_LAYERS)" -rd out=$@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	@tail -1 $(@D)/stream.log

$(TOP)/final/lpm_top.png: $(TOP)/final/lpm_top.odb $(TOP_FLOW)/routed_picture.tcl
	@env QT_QPA_PLATFORM=offscreen $(TOP_LANE_ENV) DEF=$(@D)/lpm_top.def IMAGE=$@ RESOLUTION=0.12 \
		$(VIEWER_RUN) $(TOP_FLOW)/routed_picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
