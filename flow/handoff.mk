# the views that chip integration takes of the block, for the frozen database and for the kit update's ECO
.PHONY: views-top kit-views-top handoff

TOP_VIEW_CORNERS = SS TT FF
HANDOFF = build/handoff

$(TOP)/views/lpm_top_%.lib: PNR_THREADS = 4

views-top: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP)/views/lpm_top_$(corner).lib) $(TOP)/views/lpm_top.lef

$(TOP)/views/inputs.sha: $(TOP)/final/lpm_top.odb $(TOP_LANE_VIEW_FILES) FORCE
	@$(STAMP) $@ --file $(TOP)/final/lpm_top.odb --file constraints/lpm_top \
		$(addprefix --file ,$(TOP_LANE_VIEW_FILES) $(TOP_LATE_COMMON)) --file $(TOP_FLOW)/views.tcl --setting "$(PNR_VERSION)"

# each corner in a session of its own, as for the lane
$(TOP)/views/lpm_top_%.lib: $(TOP)/views/inputs.sha
	$(call top_step,views.tcl,$(@D),views_$*.log,CORNER=$* DB=$(TOP)/final/lpm_top.odb $(TOP_LANE_ENV))

$(TOP)/views/lpm_top.lef: $(TOP)/views/lpm_top_SS.lib

KIT_TOP_VIEWS = $(TOP)/views_kit

kit-views-top: $(foreach corner,$(TOP_VIEW_CORNERS),$(KIT_TOP_VIEWS)/lpm_top_$(corner).lib) $(KIT_TOP_VIEWS)/lpm_top.lef

$(KIT_TOP_VIEWS)/lpm_top_%.lib: PNR_THREADS = 4

$(KIT_TOP_VIEWS)/inputs.sha: $(KIT_TOP_FINAL)/lpm_top.odb $(KIT_TOP_LANE_VIEW_FILES) FORCE
	@$(STAMP) $@ --file $(KIT_TOP_FINAL)/lpm_top.odb --file constraints/lpm_top \
		$(addprefix --file ,$(KIT_TOP_LANE_VIEW_FILES) $(TOP_LATE_COMMON) $(KIT_COMMON)) \
		--file $(TOP_FLOW)/views.tcl --file $(TOP_FLOW)/kit_views.tcl --setting "$(PNR_VERSION)"

$(KIT_TOP_VIEWS)/lpm_top_%.lib: $(KIT_TOP_VIEWS)/inputs.sha
	$(call top_step,kit_views.tcl,$(@D),views_$*.log,CORNER=$* DB=$(KIT_TOP_FINAL)/lpm_top.odb $(KIT_TOP_LANE_ENV) $(KIT_ENV))

$(KIT_TOP_VIEWS)/lpm_top.lef: $(KIT_TOP_VIEWS)/lpm_top_SS.lib

# one folder for each database: GDS, LEF, Liberty at each corner, netlists, SPEF and SDC
# $(call handoff_files,FOLDER,TOP_FINAL,TOP_VIEWS,LANE_FINAL,LANE_VIEWS,LANE_SPEF)
define handoff_files
@rm -rf $(1)
@mkdir -p $(1)
cp $(2)/lpm_top.gds $(2)/lpm_top.v $(3)/lpm_top.lef $(3)/lpm_top.spef $(foreach corner,$(TOP_VIEW_CORNERS),$(3)/lpm_top_$(corner).lib) $(1)/
cp $(4)/lpm_lane.v $(1)/
cp -r constraints/lpm_top $(1)/sdc
cd $(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
endef

handoff: views-top kit-views-top gds-top kit-eco
	$(call handoff_files,$(HANDOFF)/frozen,$(TOP)/final,$(TOP)/views,$(LANE)/final)
	$(call handoff_files,$(HANDOFF)/kit_eco,$(KIT_TOP_FINAL),$(KIT_TOP_VIEWS),$(KIT_LANE_FINAL))
	@ls $(HANDOFF)/frozen $(HANDOFF)/kit_eco
