KIT_UPDATE = build/kit_update
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_SCALE = M1-M3=1.12 M4-M7=1.06
KIT_UPDATE_INPUTS = scripts/kit_update.py $(SYNTH_DONT_USE) $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/setRC.tcl \
	$(sort $(wildcard $(KIT_PLATFORM)/lef/asap7*.lef $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*))
KIT_UPDATE_OUTPUTS = $(addprefix $(KIT_UPDATE)/,dont_use.txt rcx_patterns.rules layer_rc.tcl)

.PHONY: kit-update check-kit-update

kit-update: $(KIT_UPDATE_OUTPUTS)

$(KIT_UPDATE)/inputs.sha: FORCE
	@$(STAMP) $@ $(addprefix --file ,$(KIT_UPDATE_INPUTS)) --setting "kit $(KIT_PLATFORM)" --setting "scale $(KIT_UPDATE_SCALE)"

$(KIT_UPDATE_OUTPUTS) &: $(KIT_UPDATE)/inputs.sha
	@rm -f $(KIT_UPDATE_OUTPUTS)
	python3 scripts/kit_update.py --flow-home $(FLOW_HOME) --frozen $(SYNTH_DONT_USE) $(addprefix --scale ,$(KIT_UPDATE_SCALE)) --out $(KIT_UPDATE)

# the frozen layouts are read where they stand and never rebuilt from here
KIT_CHECK = $(KIT_UPDATE)/check
KIT_FROZEN = $(LANE)/final/lpm_lane.odb $(LANE)/final/lpm_lane.def $(LANE)/final/lpm_lane.v $(TOP)/final/lpm_top.v

# extraction and layer values of the frozen lane: $(call kit_extraction,NAME,RULES,LAYER_RC)
define kit_extraction
@env DB=$(LANE)/final/lpm_lane.odb RULES=$(2) LAYER_RC=$(3) SPEF=$(KIT_CHECK)/$(1).spef LAYER_REPORT=$(KIT_CHECK)/$(1)_layer_rc.rpt \
	$(PNR_RUN) flow/kit_update.tcl > $(KIT_CHECK)/$(1).log 2>&1 || { tail -20 $(KIT_CHECK)/$(1).log; exit 1; }
endef

check-kit-update: PNR_THREADS = 4
check-kit-update: $(KIT_UPDATE_OUTPUTS)
	@for file in $(KIT_FROZEN); do test -f $$file || { echo "check-kit-update: $$file is missing"; exit 1; }; done
	@mkdir -p $(KIT_CHECK)
	$(call kit_extraction,kit,$(KIT_PLATFORM)/rcx_patterns.rules,$(KIT_PLATFORM)/setRC.tcl)
	$(call kit_extraction,scaled,$(KIT_UPDATE)/rcx_patterns.rules,$(KIT_UPDATE)/layer_rc.tcl)
	set -o pipefail; python3 scripts/kit_update_check.py rules --flow-home $(FLOW_HOME) --before $(KIT_PLATFORM)/rcx_patterns.rules \
		--after $(KIT_UPDATE)/rcx_patterns.rules $(addprefix --scale ,$(KIT_UPDATE_SCALE)) | tee $(KIT_CHECK)/rules.txt
	set -o pipefail; python3 scripts/kit_update_check.py capacitance --flow-home $(FLOW_HOME) --def $(LANE)/final/lpm_lane.def \
		--before $(KIT_CHECK)/kit.spef --after $(KIT_CHECK)/scaled.spef $(addprefix --scale ,$(KIT_UPDATE_SCALE)) | tee $(KIT_CHECK)/capacitance.txt
	set -o pipefail; python3 scripts/kit_update_check.py layer-rc --flow-home $(FLOW_HOME) --before $(KIT_CHECK)/kit_layer_rc.rpt \
		--after $(KIT_CHECK)/scaled_layer_rc.rpt $(addprefix --scale ,$(KIT_UPDATE_SCALE)) | tee $(KIT_CHECK)/layer_rc.txt
	set -o pipefail; python3 scripts/kit_update_check.py instances --frozen $(SYNTH_DONT_USE) --derived $(KIT_UPDATE)/dont_use.txt \
		--netlist $(LANE)/final/lpm_lane.v --netlist $(TOP)/final/lpm_top.v | tee $(KIT_CHECK)/instances.txt
