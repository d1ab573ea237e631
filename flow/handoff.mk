# the views that chip integration takes of the block, for the frozen database, the kit update's ECO, the reset
# bridges' ECO and the re-implemented top
.PHONY: views-top kit-views-top eco1-views-top r2-views-top handoff check-handoff own-check-logs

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

# the reset bridges' ECO, on the kit update's top and with its lanes, so its wires are extracted by the update's rules
# the stage's final folder is named here too, since its own make file is read after this one
ECO1_TOP_VIEWS = $(TOP)/views_eco1
ECO1_VIEWS_FINAL = $(TOP)/eco1_final

eco1-views-top: $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO1_TOP_VIEWS)/lpm_top_$(corner).lib) $(ECO1_TOP_VIEWS)/lpm_top.lef

$(ECO1_TOP_VIEWS)/lpm_top_%.lib: PNR_THREADS = 4

$(ECO1_TOP_VIEWS)/inputs.sha: $(ECO1_VIEWS_FINAL)/lpm_top.odb $(KIT_TOP_LANE_VIEW_FILES) FORCE
	@$(STAMP) $@ --file $(ECO1_VIEWS_FINAL)/lpm_top.odb --file constraints/lpm_top \
		$(addprefix --file ,$(KIT_TOP_LANE_VIEW_FILES) $(TOP_LATE_COMMON) $(KIT_COMMON)) \
		--file $(TOP_FLOW)/views.tcl --file $(TOP_FLOW)/kit_views.tcl --setting "$(PNR_VERSION)"

$(ECO1_TOP_VIEWS)/lpm_top_%.lib: $(ECO1_TOP_VIEWS)/inputs.sha
	$(call top_step,kit_views.tcl,$(@D),views_$*.log,CORNER=$* DB=$(ECO1_VIEWS_FINAL)/lpm_top.odb $(KIT_TOP_LANE_ENV) $(KIT_ENV))

$(ECO1_TOP_VIEWS)/lpm_top.lef: $(ECO1_TOP_VIEWS)/lpm_top_SS.lib

# the re-implemented top, with the kit update's lanes and rules; its final folder is named here too, as for the ECO
R2_TOP_VIEWS = $(TOP)/views_r2
R2_VIEWS_FINAL = $(TOP)/r2_final

r2-views-top: $(foreach corner,$(TOP_VIEW_CORNERS),$(R2_TOP_VIEWS)/lpm_top_$(corner).lib) $(R2_TOP_VIEWS)/lpm_top.lef

$(R2_TOP_VIEWS)/lpm_top_%.lib: PNR_THREADS = 4

$(R2_TOP_VIEWS)/inputs.sha: $(R2_VIEWS_FINAL)/lpm_top.odb $(KIT_TOP_LANE_VIEW_FILES) FORCE
	@$(STAMP) $@ --file $(R2_VIEWS_FINAL)/lpm_top.odb --file constraints/lpm_top \
		$(addprefix --file ,$(KIT_TOP_LANE_VIEW_FILES) $(TOP_LATE_COMMON) $(KIT_COMMON)) \
		--file $(TOP_FLOW)/views.tcl --file $(TOP_FLOW)/kit_views.tcl --setting "$(PNR_VERSION)"

$(R2_TOP_VIEWS)/lpm_top_%.lib: $(R2_TOP_VIEWS)/inputs.sha
	$(call top_step,kit_views.tcl,$(@D),views_$*.log,CORNER=$* DB=$(R2_VIEWS_FINAL)/lpm_top.odb $(KIT_TOP_LANE_ENV) $(KIT_ENV))

$(R2_TOP_VIEWS)/lpm_top.lef: $(R2_TOP_VIEWS)/lpm_top_SS.lib

# one folder for each database, with both levels' layouts, netlists, views and wires, SDC of both modes that stands
# alone, the sign-off reports of the database and the own checks' logs
# the reports come from HANDOFF_SIGNOFF and the logs from HANDOFF_CHECK_LOGS, where make signoff leaves them
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CHECK_LOGS ?= $(HANDOFF_SIGNOFF)/logs
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_MODES = func shift
HANDOFF_TIMER = openroad -exit -no_init -no_splash
HANDOFF_SCRIPT = python3 scripts/handoff.py

# SDC written by the timer from constraints/lpm_top on the final layout, with the port budgets' reference pin
# found on the built tree: $(call handoff_sdc,DEF,SPEF,LANE_VIEWS)
define handoff_sdc
@echo "$*.sdc into $(@D)"
@mkdir -p $(@D)
@env LANE_LEF=$(3)/lpm_lane.lef LANE_VIEWS=$(3) DEF=$(1) SPEF=$(2) SDC=constraints/lpm_top/$*.sdc OUT=$@.part \
	$(HANDOFF_TIMER) $(TOP_FLOW)/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1 || { tail -20 $(@:.sdc=.log); exit 1; }
@$(HANDOFF_SCRIPT) sdc $@.part
@mv $@.part $@
endef

HANDOFF_SDC_INPUTS = $(wildcard constraints/lpm_top/*.sdc) $(TOP_FLOW)/handoff_sdc.tcl $(TOP_FLOW)/setup.tcl \
	$(TOP_FLOW)/settings.tcl $(TOP_FLOW)/scenes.tcl flow/lib/setup.tcl scripts/handoff.py

$(HANDOFF_WORK)/frozen/%.sdc: $(TOP)/final/lpm_top.odb $(TOP)/views/lpm_top_SS.lib $(TOP_LANE_VIEW_FILES) $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$(TOP)/final/lpm_top.def,$(TOP)/views/lpm_top.spef,$(TOP_LANE_VIEWS))

$(HANDOFF_WORK)/kit_eco/%.sdc: $(KIT_TOP_FINAL)/lpm_top.odb $(KIT_TOP_VIEWS)/lpm_top_SS.lib $(KIT_TOP_LANE_VIEW_FILES) $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$(KIT_TOP_FINAL)/lpm_top.def,$(KIT_TOP_VIEWS)/lpm_top.spef,$(KIT_LANE_VIEWS))

$(HANDOFF_WORK)/eco1/%.sdc: $(ECO1_VIEWS_FINAL)/lpm_top.odb $(ECO1_TOP_VIEWS)/lpm_top_SS.lib $(KIT_TOP_LANE_VIEW_FILES) $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$(ECO1_VIEWS_FINAL)/lpm_top.def,$(ECO1_TOP_VIEWS)/lpm_top.spef,$(KIT_LANE_VIEWS))

$(HANDOFF_WORK)/r2/%.sdc: $(R2_VIEWS_FINAL)/lpm_top.odb $(R2_TOP_VIEWS)/lpm_top_SS.lib $(KIT_TOP_LANE_VIEW_FILES) $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$(R2_VIEWS_FINAL)/lpm_top.def,$(R2_TOP_VIEWS)/lpm_top.spef,$(KIT_LANE_VIEWS))

# the frozen lane's wires, extracted from its final layout as for the flat timing; the kit update's lane, which the
# reset bridges' ECO and the re-implemented top keep, carries the wires that its ECO step extracted by the update's rules
HANDOFF_LANE_SPEF = $(HANDOFF_WORK)/frozen/lane/lpm_lane.spef

$(HANDOFF_LANE_SPEF): PNR_THREADS = 4

$(HANDOFF_LANE_SPEF): $(LANE)/final/lpm_lane.odb $(TOP_FLOW)/lane_spef.tcl
	$(call top_step,lane_spef.tcl,$(@D),extract.log,LANE_DB=$(LANE)/final/lpm_lane.odb)

# $(call handoff_files,NAME,TOP_FINAL,TOP_VIEWS,LANE_FINAL,LANE_VIEWS,LANE_SPEF)
handoff_files = $(addprefix $(2)/lpm_top.,gds v def odb) $(3)/lpm_top.lef $(3)/lpm_top.spef $(TOP_VIEW_CORNERS:%=$(3)/lpm_top_%.lib) \
	$(addprefix $(4)/lpm_lane.,gds v def odb) $(5)/lpm_lane.lef $(6) $(TOP_VIEW_CORNERS:%=$(5)/lpm_lane_%.lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(mode).sdc=sdc/$(mode).sdc)

HANDOFF_FROZEN_FILES = $(call handoff_files,frozen,$(TOP)/final,$(TOP)/views,$(LANE)/final,$(TOP_LANE_VIEWS),$(HANDOFF_LANE_SPEF))
HANDOFF_ECO_FILES = $(call handoff_files,kit_eco,$(KIT_TOP_FINAL),$(KIT_TOP_VIEWS),$(KIT_LANE_FINAL),$(KIT_LANE_VIEWS),$(KIT_LANE)/lpm_lane.spef)
HANDOFF_ECO1_FILES = $(call handoff_files,eco1,$(ECO1_VIEWS_FINAL),$(ECO1_TOP_VIEWS),$(KIT_LANE_FINAL),$(KIT_LANE_VIEWS),$(KIT_LANE)/lpm_lane.spef)
HANDOFF_R2_FILES = $(call handoff_files,r2,$(R2_VIEWS_FINAL),$(R2_TOP_VIEWS),$(KIT_LANE_FINAL),$(KIT_LANE_VIEWS),$(KIT_LANE)/lpm_lane.spef)

# $(call handoff_folder,NAME,FILES,CONFIGURATIONS,CHECKS)
define handoff_folder
@rm -rf $(HANDOFF)/$(1)
@$(HANDOFF_SCRIPT) collect --folder $(HANDOFF)/$(1) --file $(2) --signoff $(HANDOFF_SIGNOFF) --configurations $(3) \
	--check-logs $(HANDOFF_CHECK_LOGS) --checks $(4)
endef

# the checks on the frozen RTL, which the kit update's ECO leaves as it is, serve that database too; the reset
# bridges' ECO carries its own checks of the patched RTL and the check of overlapping resets, and release 1.2's
# top its own checks, which hold those of the patched RTL
HANDOFF_RTL_CHECKS = check-reset check-sram
HANDOFF_OVERLAP_CHECKS = check-reset-overlap
HANDOFF_ECO1_CHECKS = $(ECO1_OWN_CHECKS) $(HANDOFF_OVERLAP_CHECKS)

handoff: views-top kit-views-top eco1-views-top r2-views-top gds-top kit-eco eco1-gds r2-gds $(HANDOFF_LANE_SPEF) \
		$(foreach folder,frozen kit_eco eco1 r2,$(HANDOFF_MODES:%=$(HANDOFF_WORK)/$(folder)/%.sdc))
	$(call handoff_folder,frozen,$(HANDOFF_FROZEN_FILES),lpm_lane lpm_top,$(FROZEN_OWN_CHECKS))
	$(call handoff_folder,kit_eco,$(HANDOFF_ECO_FILES),lpm_lane_kit lpm_top_kit,$(HANDOFF_RTL_CHECKS) $(KIT_OWN_CHECKS))
	$(call handoff_folder,eco1,$(HANDOFF_ECO1_FILES),lpm_lane_kit lpm_top_eco1,$(HANDOFF_ECO1_CHECKS))
	$(call handoff_folder,r2,$(HANDOFF_R2_FILES),lpm_lane_kit lpm_top_r2,$(R2_OWN_CHECKS))

# each own check's output with its exit status as the last line, for make signoff to call in place of its own
# loop, so that the hand-off can carry every verdict
HANDOFF_OWN_CHECKS = $(FROZEN_OWN_CHECKS) $(KIT_OWN_CHECKS) $(ECO1_OWN_CHECKS) $(HANDOFF_OVERLAP_CHECKS) $(R2_OWN_CHECKS)

own-check-logs:
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@failed=""; \
	for check in $(HANDOFF_OWN_CHECKS); do \
		log=$(HANDOFF_CHECK_LOGS)/$$check.log; \
		$(MAKE) --no-print-directory $$check > $$log 2>&1; \
		status=$$?; \
		echo "exit $$status" >> $$log; \
		echo "== $$check: exit $$status"; \
		[ $$status -eq 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# a plain timer reads each folder alone, with the kit's cell libraries, and must give the sign-off's worst setup
# and hold within 2% of the core period, each mode and corner in a session of its own
HANDOFF_FOLDERS = frozen kit_eco eco1 r2
HANDOFF_CORNERS = SS TT FF
HANDOFF_TIMING = $(HANDOFF)/timing
HANDOFF_SESSIONS = $(foreach folder,$(HANDOFF_FOLDERS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_TIMING)/$(folder)/$(mode)_$(corner).status)))
handoff_session = $(subst _, ,$(notdir $*))

check-handoff:
	@rm -rf $(HANDOFF_TIMING)
	@$(MAKE) --no-print-directory -j 4 $(HANDOFF_SESSIONS)
	@$(HANDOFF_SCRIPT) compare --timing $(HANDOFF_TIMING) --frozen $(HANDOFF)/frozen --eco $(HANDOFF)/kit_eco \
		--eco1 $(HANDOFF)/eco1 --r2 $(HANDOFF)/r2 --out $(HANDOFF_TIMING)/check-handoff.txt

$(HANDOFF_TIMING)/%.status: FORCE
	@mkdir -p $(@D)
	@env HANDOFF=$(HANDOFF)/$(patsubst %/,%,$(dir $*)) MODE=$(word 1,$(handoff_session)) CORNER=$(word 2,$(handoff_session)) \
		REPORT=$(@:.status=.rpt) timeout -k 10 $(CHECK_TIMEOUT) $(HANDOFF_TIMER) -threads 1 $(TOP_FLOW)/handoff_timing.tcl \
		> $(@:.status=.log) 2>&1; echo $$? > $@
