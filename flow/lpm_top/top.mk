TOP ?= build/lpm_top
LANE ?= build/lpm_lane

TOP_FLOW = flow/lpm_top
TOP_SDC = constraints/lpm_top/func.sdc
TOP_NETLIST = $(TOP)/synth/lpm_top.v
TOP_LANE_LEF = $(LANE)/views/lpm_lane.lef
TOP_LANE_LIB = $(LANE)/views/lpm_lane_SS.lib
TOP_COMMON = flow/lib/setup.tcl flow/lib/scan.tcl flow/lib/top_floorplan.tcl flow/lib/top_scan.tcl $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/settings.tcl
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
