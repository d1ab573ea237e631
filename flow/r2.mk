# release 1.2: the top implemented again from synthesis on the updated kit, with the patched RTL of the reset
# bridges' ECO, the kit update's lanes, and the kit update's final top for the die, pins, lanes and power grid
R2 = build/r2
R2_DESIGN = designs/lpm_top_r2.json
R2_SYNTH = $(R2)/synth

.PHONY: r2-synth

# synthesis of the patched top with the update's dont-use list, so that no banned cell appears at any stage
r2-synth: $(R2_SYNTH)/lpm_top.v

# private, so that the kit update, which reads the frozen list, does not inherit it
$(R2_SYNTH)/lpm_top.v: private SYNTH_DONT_USE = $(KIT_UPDATE)/dont_use.txt

$(R2_SYNTH)/inputs.sha: $(ECO1_RTL)/patched.sha $(KIT_UPDATE)/dont_use.txt FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --design $(R2_DESIGN) --file constraints/lpm_top $(addprefix --file ,$(SYNTH_INPUTS) $(KIT_UPDATE)/dont_use.txt) \
		--setting "$(SYNTH_VERSION)" --setting "slvt $(SLVT_MAX_PERCENT)" --setting "blackbox lpm_lane"

$(R2_SYNTH)/lpm_top.v: $(R2_SYNTH)/inputs.sha
	$(DESIGN_FILES) $(R2_DESIGN) > $(@D)/files.f
	$(DESIGN_FILES) --include $(R2_DESIGN) > $(@D)/include.f
	$(call synthesize,lpm_top,$(@D),constraints/lpm_top/func.sdc,lpm_lane,$(SYNTH_LIBERTY))
	$(CELL_COUNTS) $@ > $(@D)/counts.txt
	@sed -n "1,/^$$/p" $(@D)/counts.txt
