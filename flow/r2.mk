# the top implemented again from synthesis on the updated kit (release 1.2 on), with the RTL of the reset bridges'
# ECO, the kit update's lanes, and the kit update's final top for the die, pins, lanes and power grid; the result
# egress's reset patch (release 1.4 on) and the flush handshake's patch (release 1.5 on) enter as functional ECOs
# on the routed top
R2 = build/r2
R2_DESIGN = designs/lpm_top_r2.json
R2_RTL = $(R2)/rtl
R2_PATCHES = $(ECO1_PATCHES) eco/egress_reset.patch eco/flush_answer.patch
R2_BENCH = $(R2)/tb
R2_BENCH_PATCHES = $(ECO1_BENCH_PATCHES) eco/egress_reset_bench.patch
R2_SYNTH = $(R2)/synth
R2_BASE_SYNTH = $(R2)/base_synth

.PHONY: r2-rtl r2-synth

# the patched copy of the RTL and of the bench, with the result egress's and the flush handshake's mends
r2-rtl: $(R2_RTL)/patched.sha

$(R2_RTL)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file rtl $(addprefix --file ,$(R2_PATCHES) $(ECO1_BENCH_FILES) $(R2_BENCH_PATCHES))

$(R2_RTL)/patched.sha: $(R2_RTL)/inputs.sha
	$(call patched_copy,$(R2_RTL),$(R2_PATCHES),$(R2_BENCH),$(R2_BENCH_PATCHES),$(R2_DESIGN))

# release 1.4's RTL, with the result egress's mend and without the flush handshake's, on which the handshake's
# proof must fail
R2_EGRESS = $(R2)/egress
R2_EGRESS_RTL = $(R2_EGRESS)/rtl
R2_EGRESS_PATCHES = $(ECO1_PATCHES) eco/egress_reset.patch
R2_EGRESS_DESIGN = designs/lpm_top_r2_egress.json

$(R2_EGRESS_RTL)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file rtl $(addprefix --file ,$(R2_EGRESS_PATCHES) $(ECO1_BENCH_FILES) $(R2_BENCH_PATCHES))

$(R2_EGRESS_RTL)/patched.sha: $(R2_EGRESS_RTL)/inputs.sha
	$(call patched_copy,$(R2_EGRESS_RTL),$(R2_EGRESS_PATCHES),$(R2_EGRESS)/tb,$(R2_BENCH_PATCHES),$(R2_EGRESS_DESIGN))

# synthesis with the update's dont-use list, so that no banned cell appears at any stage: of the mended RTL, the
# reference of the functional ECO and of the sign-off, and of release 1.2's RTL (the reset bridges' copy),
# which the layout stages place
r2-synth: $(R2_SYNTH)/lpm_top.v

# private, so that the kit update, which reads the frozen list, does not inherit it
$(R2_SYNTH)/lpm_top.v $(R2_BASE_SYNTH)/lpm_top.v: private SYNTH_DONT_USE = $(KIT_UPDATE)/dont_use.txt
$(R2_SYNTH)/inputs.sha $(R2_SYNTH)/lpm_top.v: R2_SYNTH_DESIGN = $(R2_DESIGN)
$(R2_BASE_SYNTH)/inputs.sha $(R2_BASE_SYNTH)/lpm_top.v: R2_SYNTH_DESIGN = $(ECO1_DESIGN)

$(R2_SYNTH)/inputs.sha: $(R2_RTL)/patched.sha
$(R2_BASE_SYNTH)/inputs.sha: $(ECO1_RTL)/patched.sha

$(R2_SYNTH)/inputs.sha $(R2_BASE_SYNTH)/inputs.sha: $(KIT_UPDATE)/dont_use.txt FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --design $(R2_SYNTH_DESIGN) --file constraints/lpm_top \
		$(addprefix --file ,$(SYNTH_INPUTS) $(KIT_UPDATE)/dont_use.txt) \
		--setting "$(SYNTH_VERSION)" --setting "slvt $(SLVT_MAX_PERCENT)" --setting "blackbox lpm_lane"

$(R2_SYNTH)/lpm_top.v: $(R2_SYNTH)/inputs.sha
$(R2_BASE_SYNTH)/lpm_top.v: $(R2_BASE_SYNTH)/inputs.sha

$(R2_SYNTH)/lpm_top.v $(R2_BASE_SYNTH)/lpm_top.v:
	$(DESIGN_FILES) $(R2_SYNTH_DESIGN) > $(@D)/files.f
	$(DESIGN_FILES) --include $(R2_SYNTH_DESIGN) > $(@D)/include.f
	$(call synthesize,lpm_top,$(@D),constraints/lpm_top/func.sdc,lpm_lane,$(SYNTH_LIBERTY))
	$(CELL_COUNTS) $@ > $(@D)/counts.txt
	@sed -n "1,/^$$/p" $(@D)/counts.txt

# layout stages, each read from the one before, with the kit update's lanes and rules
R2_TOP = $(TOP)/r2
R2_FINAL = $(TOP)/r2_final
R2_START_DEF = $(KIT_TOP_FINAL)/lpm_top.def
R2_LANE_VIEWS = $(KIT_LANE_VIEWS)
R2_LANE_VIEW_FILES = $(KIT_TOP_LANE_VIEW_FILES)
R2_ENV = LANE_LEF=$(R2_LANE_VIEWS)/lpm_lane.lef LANE_VIEWS=$(R2_LANE_VIEWS) LANE_LIB=$(R2_LANE_VIEWS)/lpm_lane_SS.lib \
	KIT_DONT_USE=$(KIT_UPDATE)/dont_use.txt LAYER_RC=$(KIT_UPDATE)/layer_rc.tcl KIT_RULES=$(KIT_UPDATE)/rcx_patterns.rules
R2_COMMON = $(TOP_COMMON) flow/lib/gate_scan.tcl flow/lib/register_tree.tcl $(TOP_FLOW)/r2_setup.tcl $(TOP_FLOW)/r2_settings.tcl $(KIT_UPDATE_OUTPUTS) \
	$(R2_LANE_VIEW_FILES)

# run a stage script: $(call r2_step,SCRIPT,FOLDER,LOG,ENVIRONMENT)
define r2_step
@echo "$(1) into $(2)"
@mkdir -p $(2)
@env RESULTS_DIR=$(2) SDC=$(TOP_SDC) $(R2_ENV) $(4) $(PNR_RUN) $(TOP_FLOW)/$(1) > $(2)/$(3) 2>&1 || { tail -30 $(2)/$(3); exit 1; }
endef

.PHONY: r2-floorplan r2-place

$(R2_TOP)/floorplan/lpm_top.odb $(R2_TOP)/place/lpm_top.odb: PNR_THREADS = 4

r2-floorplan: $(R2_TOP)/floorplan/lpm_top.odb

$(R2_TOP)/floorplan/inputs.sha: $(R2_BASE_SYNTH)/lpm_top.v $(R2_START_DEF) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(R2_BASE_SYNTH)/lpm_top.v --file $(R2_START_DEF) --file constraints/lpm_top \
		$(addprefix --file ,$(R2_COMMON) $(TOP_CHECKS)) --file $(TOP_FLOW)/r2_floorplan.tcl --file $(TOP_FLOW)/pdn.tcl \
		--setting "$(PNR_VERSION)"

$(R2_TOP)/floorplan/lpm_top.odb: $(R2_TOP)/floorplan/inputs.sha
	$(call r2_step,r2_floorplan.tcl,$(@D),floorplan.log,NETLIST=$(R2_BASE_SYNTH)/lpm_top.v START_DEF=$(R2_START_DEF))
	@cat $(@D)/outline.rpt
	python3 scripts/check_floorplan_top.py $(@D)/lpm_top.def $(R2_LANE_VIEWS)/lpm_lane.lef

r2-place: $(R2_TOP)/place/lpm_top.odb

$(R2_TOP)/place/inputs.sha: $(R2_TOP)/floorplan/lpm_top.odb FORCE
	@$(STAMP) $@ --file $(R2_TOP)/floorplan/lpm_top.odb --file constraints/lpm_top \
		$(addprefix --file ,$(R2_COMMON) $(TOP_CHECKS)) --file $(TOP_FLOW)/r2_place.tcl --setting "$(PNR_VERSION)"

$(R2_TOP)/place/lpm_top.odb: $(R2_TOP)/place/inputs.sha
	$(call r2_step,r2_place.tcl,$(@D),place.log,FLOORPLAN_DB=$(R2_TOP)/floorplan/lpm_top.odb)
	@cat $(@D)/summary.rpt
	python3 scripts/check_floorplan_top.py $(@D)/lpm_top.def $(R2_LANE_VIEWS)/lpm_lane.lef

.PHONY: r2-tree r2-cts

$(R2_TOP)/tree/lpm_top.odb $(R2_TOP)/cts/lpm_top.odb: PNR_THREADS = 4

r2-tree: $(R2_TOP)/tree/lpm_top.odb

$(R2_TOP)/tree/inputs.sha: $(R2_TOP)/place/lpm_top.odb FORCE
	@$(STAMP) $@ --file $(R2_TOP)/place/lpm_top.odb --file constraints/lpm_top \
		$(addprefix --file ,$(R2_COMMON) $(TOP_LATE_COMMON) flow/lib/register_tree.tcl $(TOP_CHECKS)) \
		--file $(TOP_FLOW)/r2_tree.tcl --setting "$(PNR_VERSION)"

$(R2_TOP)/tree/lpm_top.odb: $(R2_TOP)/tree/inputs.sha
	$(call r2_step,r2_tree.tcl,$(@D),tree.log,PLACE_DB=$(R2_TOP)/place/lpm_top.odb)
	@cat $(@D)/balance.rpt

r2-cts: $(R2_TOP)/cts/lpm_top.odb

$(R2_TOP)/cts/inputs.sha: $(R2_TOP)/tree/lpm_top.odb FORCE
	@$(STAMP) $@ --file $(R2_TOP)/tree/lpm_top.odb --file constraints/lpm_top \
		$(addprefix --file ,$(R2_COMMON) $(TOP_LATE_COMMON) flow/lib/register_tree.tcl $(TOP_CHECKS)) \
		--file $(TOP_FLOW)/r2_cts.tcl --setting "$(PNR_VERSION)"

$(R2_TOP)/cts/lpm_top.odb: $(R2_TOP)/cts/inputs.sha
	$(call r2_step,r2_cts.tcl,$(@D),cts.log,TREE_DB=$(R2_TOP)/tree/lpm_top.odb)
	@cat $(@D)/tap_delay.rpt $(@D)/slack.rpt

.PHONY: r2-route r2-hold r2-gds

$(R2_TOP)/route/lpm_top.odb $(R2_TOP)/hold/lpm_top.odb: PNR_THREADS = 8
$(R2_FINAL)/lpm_top.odb: PNR_THREADS = 4

r2-route: $(R2_TOP)/route/lpm_top.odb

$(R2_TOP)/route/inputs.sha: $(R2_TOP)/cts/lpm_top.odb FORCE
	@$(STAMP) $@ --file $(R2_TOP)/cts/lpm_top.odb --file constraints/lpm_top \
		$(addprefix --file ,$(R2_COMMON) $(TOP_LATE_COMMON) $(TOP_CHECKS)) --file $(TOP_FLOW)/r2_route.tcl --setting "$(PNR_VERSION)"

$(R2_TOP)/route/lpm_top.odb: $(R2_TOP)/route/inputs.sha
	$(call r2_step,r2_route.tcl,$(@D),route.log,CTS_DB=$(R2_TOP)/cts/lpm_top.odb)
	@cat $(@D)/slack_global.rpt $(@D)/slack.rpt

# hold repair, once, on the routed top with its extracted wires
r2-hold: $(R2_TOP)/hold/lpm_top.odb

$(R2_TOP)/hold/inputs.sha: $(R2_TOP)/route/lpm_top.odb FORCE
	@$(STAMP) $@ --file $(R2_TOP)/route/lpm_top.odb --file $(R2_TOP)/route/lpm_top.spef --file constraints/lpm_top \
		$(addprefix --file ,$(R2_COMMON) $(TOP_LATE_COMMON) $(TOP_CHECKS)) --file $(TOP_FLOW)/r2_hold.tcl --setting "$(PNR_VERSION)"

$(R2_TOP)/hold/lpm_top.odb: $(R2_TOP)/hold/inputs.sha
	$(call r2_step,r2_hold.tcl,$(@D),hold.log,ROUTE_DB=$(R2_TOP)/route/lpm_top.odb ROUTE_SPEF=$(R2_TOP)/route/lpm_top.spef)
	@cat $(@D)/slack_before.rpt $(@D)/slack.rpt $(@D)/balance.rpt
	@cp $(R2_TOP)/tree/chains.txt $(@D)/chains.txt
	python3 scripts/check_floorplan_top.py $(@D)/lpm_top.def $(R2_LANE_VIEWS)/lpm_lane.lef

# the result egress's mend, as a functional ECO on the routed top that keeps its tree and wires
.PHONY: r2-egress

$(R2_TOP)/egress/lpm_top.odb: PNR_THREADS = 8

r2-egress: $(R2_TOP)/egress/lpm_top.odb

$(R2_TOP)/egress/inputs.sha: $(R2_TOP)/hold/lpm_top.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(R2_TOP)/hold/lpm_top.odb --file $(R2_TOP)/hold/lpm_top.spef --file $(R2_TOP)/hold/chains.txt \
		--file constraints/lpm_top $(addprefix --file ,$(R2_COMMON) $(TOP_LATE_COMMON) $(TOP_CHECKS)) --file flow/lib/kit_eco.tcl \
		--file flow/lib/functional_eco.tcl --file $(TOP_FLOW)/r2_egress.tcl --setting "$(PNR_VERSION)"

$(R2_TOP)/egress/lpm_top.odb: $(R2_TOP)/egress/inputs.sha
	$(call r2_step,r2_egress.tcl,$(@D),egress.log,HOLD_DB=$(R2_TOP)/hold/lpm_top.odb HOLD_SPEF=$(R2_TOP)/hold/lpm_top.spef)
	@cat $(@D)/egress.rpt $(@D)/slack_before.rpt $(@D)/slack.rpt
	@cp $(R2_TOP)/hold/chains.txt $(@D)/chains.txt
	python3 scripts/check_floorplan_top.py $(@D)/lpm_top.def $(R2_LANE_VIEWS)/lpm_lane.lef

# the flush handshake's mend, as a second functional ECO, which also takes out the buffers without a load
.PHONY: r2-flush

$(R2_TOP)/flush/lpm_top.odb: PNR_THREADS = 8

r2-flush: $(R2_TOP)/flush/lpm_top.odb

$(R2_TOP)/flush/inputs.sha: $(R2_TOP)/egress/lpm_top.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --file $(R2_TOP)/egress/lpm_top.odb --file $(R2_TOP)/egress/lpm_top.spef --file $(R2_TOP)/egress/chains.txt \
		--file constraints/lpm_top $(addprefix --file ,$(R2_COMMON) $(TOP_LATE_COMMON) $(TOP_CHECKS)) --file flow/lib/kit_eco.tcl \
		--file flow/lib/functional_eco.tcl --file $(TOP_FLOW)/r2_flush.tcl --setting "$(PNR_VERSION)"

$(R2_TOP)/flush/lpm_top.odb: $(R2_TOP)/flush/inputs.sha
	$(call r2_step,r2_flush.tcl,$(@D),flush.log,EGRESS_DB=$(R2_TOP)/egress/lpm_top.odb \
		EGRESS_SPEF=$(R2_TOP)/egress/lpm_top.spef EGRESS_CHAINS=$(R2_TOP)/egress/chains.txt)
	@cat $(@D)/flush.rpt $(@D)/slack_before.rpt $(@D)/slack.rpt
	python3 scripts/check_floorplan_top.py $(@D)/lpm_top.def $(R2_LANE_VIEWS)/lpm_lane.lef

# fill check, GDS and picture
r2-gds: $(R2_FINAL)/lpm_top.gds $(R2_FINAL)/lpm_top.png

R2_STREAM_LEFS = $(KIT_TOP_STREAM_LEFS)

$(R2_FINAL)/inputs.sha: $(R2_TOP)/flush/lpm_top.odb $(KIT_LANE_FINAL)/lpm_lane.gds FORCE
	@$(STAMP) $@ --file $(R2_TOP)/flush/lpm_top.odb --file $(KIT_LANE_FINAL)/lpm_lane.gds \
		$(addprefix --file ,$(TOP_LATE_COMMON) $(TOP_CELL_GDS) $(R2_STREAM_LEFS)) \
		--file $(TOP_FLOW)/finish.tcl --file $(TOP_FLOW)/stream.py --setting "$(PNR_VERSION)" --setting "$$($(STREAM_RUN) -v)"

$(R2_FINAL)/lpm_top.odb: $(R2_FINAL)/inputs.sha
	$(call top_step,finish.tcl,$(@D),finish.log,ROUTE_DB=$(R2_TOP)/flush/lpm_top.odb $(KIT_TOP_LANE_ENV))

$(R2_FINAL)/lpm_top.gds: $(R2_FINAL)/lpm_top.odb
	@$(STREAM_RUN) -r $(TOP_FLOW)/stream.py -rd technology=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd def=$(@D)/lpm_top.def \
		-rd "lefs=$(R2_STREAM_LEFS)" -rd "gds=$(TOP_CELL_GDS)" -rd lane_gds=$(KIT_LANE_FINAL)/lpm_lane.gds -rd lane_cell=lpm_lane \
		-rd "via_layers=$(TOP_VIA_LAYERS)" -rd out=$@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	@tail -1 $(@D)/stream.log

$(R2_FINAL)/lpm_top.png: $(R2_FINAL)/lpm_top.odb $(TOP_FLOW)/routed_picture.tcl
	@env QT_QPA_PLATFORM=offscreen $(KIT_TOP_LANE_ENV) DEF=$(@D)/lpm_top.def IMAGE=$@ RESOLUTION=0.12 \
		$(VIEWER_RUN) $(TOP_FLOW)/routed_picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# picture of the re-implemented top, for the documents
pictures: doc/images/lpm_top_r2.png

doc/images/lpm_top_r2.png: $(R2_FINAL)/lpm_top.odb $(TOP_FLOW)/routed_picture.tcl
	@mkdir -p $(@D)
	@env QT_QPA_PLATFORM=offscreen $(KIT_TOP_LANE_ENV) DEF=$(R2_FINAL)/lpm_top.def IMAGE=$@ RESOLUTION=0.45 \
		$(VIEWER_RUN) $(TOP_FLOW)/routed_picture.tcl > $(R2_FINAL)/doc_picture.log 2>&1 || { tail -20 $(R2_FINAL)/doc_picture.log; exit 1; }

# nominal skew between the branches of each region at FF, on the routed tree before the hold stage
.PHONY: check-r2-skew

check-r2-skew: PNR_THREADS = 4
check-r2-skew: $(R2_TOP)/route/lpm_top.odb
	@mkdir -p $(R2_TOP)/skew
	@env DB=$< SPEF=$(R2_TOP)/route/lpm_top.spef CORNER=FF SDC=$(TOP_SDC) LANE_LEF=$(R2_LANE_VIEWS)/lpm_lane.lef \
		LANE_VIEWS=$(R2_LANE_VIEWS) RESULTS_DIR=$(R2_TOP)/skew LIMIT=5 $(PNR_RUN) $(TOP_FLOW)/branch_skew.tcl \
		> $(R2_TOP)/skew/branch_skew_FF.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|worst|median' $(R2_TOP)/skew/branch_skew_FF.rpt | head -20; \
	[ $$status -eq 0 ] || { echo "check-r2-skew: FAIL"; exit 1; }; echo "check-r2-skew: PASS"
