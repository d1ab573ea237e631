# functional ECO of the reset bridges on the kit update's top: the frozen RTL with the patches of eco/ applied
# to a copy, synthesized as the equivalence reference, and a scripted stage on the kit update's final top
ECO1 = build/eco1
ECO1_RTL = $(ECO1)/rtl
ECO1_PATCHES = eco/reset_overlap.patch
ECO1_BENCH = $(ECO1)/tb
ECO1_BENCH_FILES = tb/lpm_tb.sv
ECO1_BENCH_PATCHES = eco/reset_overlap_bench.patch
ECO1_DESIGN = designs/lpm_top_eco1.json
ECO1_SYNTH = $(ECO1)/synth
ECO1_TOP = $(TOP)/eco1
ECO1_FINAL = $(TOP)/eco1_final

.PHONY: eco1-rtl eco1-synth eco1 eco1-gds

# the patched copy of the RTL, and of the bench that the sign-off command runs on it
eco1-rtl: $(ECO1_RTL)/patched.sha

# a patched copy: $(call patched_copy,RTL FOLDER,PATCHES,BENCH FOLDER,BENCH PATCHES,DESIGN)
define patched_copy
@rm -rf $(1)/rtl.tmp && mkdir -p $(1)/rtl.tmp
@cp -r rtl/. $(1)/rtl.tmp/
@for patch in $(2); do \
	(cd $(1)/rtl.tmp && patch -s -p2 --no-backup-if-mismatch) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
done
@for folder in $$(ls $(1)/rtl.tmp); do rm -rf $(1)/$$folder; mv $(1)/rtl.tmp/$$folder $(1)/; done
@rmdir $(1)/rtl.tmp
@rm -rf $(3) && mkdir -p $(3)
@cp $(ECO1_BENCH_FILES) $(3)/
@for patch in $(4); do \
	(cd $(3) && patch -s -p2 --no-backup-if-mismatch) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
done
@$(STAMP) $@ --design $(5)
@touch $@
@echo "patched RTL in $(1)"
endef

$(ECO1_RTL)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file rtl $(addprefix --file ,$(ECO1_PATCHES) $(ECO1_BENCH_FILES) $(ECO1_BENCH_PATCHES))

$(ECO1_RTL)/patched.sha: $(ECO1_RTL)/inputs.sha
	$(call patched_copy,$(ECO1_RTL),$(ECO1_PATCHES),$(ECO1_BENCH),$(ECO1_BENCH_PATCHES),$(ECO1_DESIGN))

# synthesis of the patched top, with the same script, constraints and settings as the frozen top
eco1-synth: $(ECO1_SYNTH)/lpm_top.v

$(ECO1_SYNTH)/inputs.sha: $(ECO1_RTL)/patched.sha FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --design $(ECO1_DESIGN) --file constraints/lpm_top $(addprefix --file ,$(SYNTH_INPUTS)) \
		--setting "$(SYNTH_VERSION)" --setting "slvt $(SLVT_MAX_PERCENT)" --setting "blackbox lpm_lane"

$(ECO1_SYNTH)/lpm_top.v: $(ECO1_SYNTH)/inputs.sha
	$(DESIGN_FILES) $(ECO1_DESIGN) > $(@D)/files.f
	$(DESIGN_FILES) --include $(ECO1_DESIGN) > $(@D)/include.f
	$(call synthesize,lpm_top,$(@D),constraints/lpm_top/func.sdc,lpm_lane,$(SYNTH_LIBERTY))
	$(CELL_COUNTS) $@ > $(@D)/counts.txt
	@sed -n "1,/^$$/p" $(@D)/counts.txt

# the stage on the kit update's final top, with the lane's views after the update
ECO1_START_DB = $(KIT_TOP_FINAL)/lpm_top.odb
ECO1_START_CHAINS = $(TOP_CHAINS)

$(ECO1_TOP)/lpm_top.odb: PNR_THREADS = 8
$(ECO1_FINAL)/lpm_top.odb: PNR_THREADS = 4

eco1: $(ECO1_TOP)/lpm_top.odb

$(ECO1_TOP)/inputs.sha: $(ECO1_START_DB) $(KIT_TOP_LANE_VIEW_FILES) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(ECO1_START_DB) --file $(ECO1_START_CHAINS) --file constraints/lpm_top \
		$(addprefix --file ,$(KIT_TOP_LANE_VIEW_FILES) $(TOP_LATE_COMMON) $(KIT_COMMON)) \
		--file flow/lib/functional_eco.tcl --file $(TOP_FLOW)/eco1.tcl --setting "$(PNR_VERSION)"

$(ECO1_TOP)/lpm_top.odb: $(ECO1_TOP)/inputs.sha
	$(call top_step,eco1.tcl,$(@D),eco1.log,START_DB=$(ECO1_START_DB) START_CHAINS=$(ECO1_START_CHAINS) $(KIT_TOP_LANE_ENV) $(KIT_ENV))

eco1-gds: $(ECO1_FINAL)/lpm_top.gds $(ECO1_FINAL)/lpm_top.png

$(ECO1_FINAL)/inputs.sha: $(ECO1_TOP)/lpm_top.odb $(KIT_LANE_FINAL)/lpm_lane.gds FORCE
	@$(STAMP) $@ --file $(ECO1_TOP)/lpm_top.odb --file $(KIT_LANE_FINAL)/lpm_lane.gds \
		$(addprefix --file ,$(TOP_LATE_COMMON) $(TOP_CELL_GDS) $(KIT_TOP_STREAM_LEFS)) \
		--file $(TOP_FLOW)/finish.tcl --file $(TOP_FLOW)/stream.py --setting "$(PNR_VERSION)" --setting "$$($(STREAM_RUN) -v)"

$(ECO1_FINAL)/lpm_top.odb: $(ECO1_FINAL)/inputs.sha
	$(call top_step,finish.tcl,$(@D),finish.log,ROUTE_DB=$(ECO1_TOP)/lpm_top.odb $(KIT_TOP_LANE_ENV))

$(ECO1_FINAL)/lpm_top.gds: $(ECO1_FINAL)/lpm_top.odb
	@$(STREAM_RUN) -r $(TOP_FLOW)/stream.py -rd technology=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd def=$(@D)/lpm_top.def \
		-rd "lefs=$(KIT_TOP_STREAM_LEFS)" -rd "gds=$(TOP_CELL_GDS)" -rd lane_gds=$(KIT_LANE_FINAL)/lpm_lane.gds -rd lane_cell=lpm_lane \
		-rd "via_layers=$(TOP_VIA_LAYERS)" -rd out=$@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	@tail -1 $(@D)/stream.log

$(ECO1_FINAL)/lpm_top.png: $(ECO1_FINAL)/lpm_top.odb $(TOP_FLOW)/routed_picture.tcl
	@env QT_QPA_PLATFORM=offscreen $(KIT_TOP_LANE_ENV) DEF=$(@D)/lpm_top.def IMAGE=$@ RESOLUTION=0.12 \
		$(VIEWER_RUN) $(TOP_FLOW)/routed_picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# picture of the ECO's top, for the documents
pictures: doc/images/lpm_top_eco1.png

doc/images/lpm_top_eco1.png: $(ECO1_FINAL)/lpm_top.odb $(TOP_FLOW)/routed_picture.tcl
	@mkdir -p $(@D)
	@env QT_QPA_PLATFORM=offscreen $(KIT_TOP_LANE_ENV) DEF=$(ECO1_FINAL)/lpm_top.def IMAGE=$@ RESOLUTION=0.45 \
		$(VIEWER_RUN) $(TOP_FLOW)/routed_picture.tcl > $(ECO1_FINAL)/doc_picture.log 2>&1 || { tail -20 $(ECO1_FINAL)/doc_picture.log; exit 1; }
