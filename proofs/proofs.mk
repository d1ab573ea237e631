# proof runs
PROOF_DIR = build/proofs
PROOF_JOBS = 3
PROOF_TIMEOUT = 1800

# miters of the RTL against a mutated copy, and proofs of properties of the unmodified RTL
PROOF_MITERS = readout_idle readout_receive term_carry_save tilt_finish scale_gate
PROOF_PROPERTIES = profile_latency reset_length load_order readout_spacing
PROOF_NAMES = $(PROOF_MITERS) $(PROOF_PROPERTIES)

.PHONY: proofs proofs-observable proof-flush-done

proofs:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(PROOF_JOBS) $(addprefix $(PROOF_DIR)/,$(addsuffix /proof.pass,$(PROOF_NAMES)))
	@echo "proofs: all $(words $(PROOF_NAMES)) passed"

# each proof again on a different, observable edit, which it must reject
proofs-observable:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(PROOF_JOBS) $(addprefix $(PROOF_DIR)/,$(addsuffix /observable.pass,$(PROOF_NAMES)))
	@echo "proofs-observable: all $(words $(PROOF_NAMES)) rejected their edit"

# the flush-done survivor: this check fails, and stays as a listed miss
proof-flush-done:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(PROOF_DIR)/flush_done/proof.pass

# sby exits 0 only when the task ends as its file expects, a pass for the proof and a failure for the
# observable edit; a time-out, an error or an undecided engine is a failure either way
define run_proof
@rm -f $@
@mkdir -p $(@D)
@python3 proofs/mutate.py $* $(2) $(@D)/$(1)_edit > $(@D)/$(1).edit.log 2>&1 || { cat $(@D)/$(1).edit.log; exit 1; }
@start=$$(date +%s); \
( cd proofs && timeout -k 10 $(PROOF_TIMEOUT) sby -f -d ../$(@D)/$(1) $*.sby $(1) ) > $(@D)/$(1).log 2>&1; \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
result=$$(grep -o 'DONE ([A-Z]*' $(@D)/$(1).log | tail -1 | cut -c7-); \
echo "$* $(1): $${result:-no result} in $$seconds s"; \
if [ $$status -ne 0 ]; then grep -v Warning $(@D)/$(1).log | tail -5; exit 1; fi; \
echo "$* $(1) $$result $$seconds s" > $@
endef

$(PROOF_DIR)/%/proof.pass: proofs/%.sby proofs/%.sv proofs/mutate.py FORCE
	$(call run_proof,proof,survivor)

$(PROOF_DIR)/%/observable.pass: proofs/%.sby proofs/%.sv proofs/mutate.py FORCE
	$(call run_proof,observable,observable)

.PHONY: FORCE
FORCE:

# the flush-done survivor's port proofs: the model of the early release, its bounds and its sanity checks,
# run one after another; this target fails while any task ends otherwise than its file expects
FLUSH_PORT_TASKS = flush_done_ports:window flush_done_ports:window_observable flush_done_ports:tap flush_done_ports:overlap_original flush_done_quiet:proof flush_done_quiet:observable

.PHONY: proof-flush-done-ports

proof-flush-done-ports:
	@mkdir -p $(PROOF_DIR)/flush_done_ports
	@failed=0; \
	for entry in $(FLUSH_PORT_TASKS); do \
	  proof=$${entry%%:*}; task=$${entry#*:}; \
	  start=$$(date +%s); \
	  ( cd proofs && timeout -k 10 $(PROOF_TIMEOUT) sby -f -d ../$(PROOF_DIR)/flush_done_ports/$${proof}_$$task $$proof.sby $$task ) > $(PROOF_DIR)/flush_done_ports/$${proof}_$$task.log 2>&1; \
	  status=$$?; \
	  result=$$(grep -o 'DONE ([A-Z]*' $(PROOF_DIR)/flush_done_ports/$${proof}_$$task.log | tail -1 | cut -c7-); \
	  echo "$$proof $$task: $${result:-no result} in $$(( $$(date +%s) - start )) s, exit $$status"; \
	  if [ $$status -ne 0 ]; then failed=1; fi; \
	done; \
	exit $$failed

# the overlapping-reset rule on the patched top, its failure on the release 1.0 top, the release bound, the
# checks of a FIFO write side left blocked, the result FIFO's reads during the management reset on the top
# with the egress patch and on the patched top without it, the overlapping-reset rule on the top with the
# flush handshake's patch, and the handshake's answers on that top and on release 1.4's top without the
# patch; up to 4 tasks at a time, and this target fails while any task ends otherwise than the file expects
PROOF_OVERLAP_JOBS = 4
PROOF_OVERLAP_TASKS = overlap_rule overlap_rule_original overlap_core_original overlap_mgmt_original \
	overlap_mgmt_observable reentry_core_observable reentry_mgmt_observable overlap_rule_late \
	overlap_rule_late_original late_exercised late_without_far_seen survivor_rule write_stuck_cut write_stuck \
	write_stuck_holds release_bound result_read_mended result_read_patched overlap_rule_mended flush_answer \
	flush_answer_release flush_answer_core_release

.PHONY: proof-overlap

proof-overlap:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO1_RTL)/patched.sha $(R2_RTL)/patched.sha \
		$(R2_EGRESS_RTL)/patched.sha
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j$(PROOF_OVERLAP_JOBS) \
		$(addprefix $(PROOF_DIR)/overlap_rule/,$(addsuffix .pass,$(PROOF_OVERLAP_TASKS)))
	@echo "proof-overlap: all $(words $(PROOF_OVERLAP_TASKS)) tasks ended as expected"

$(PROOF_DIR)/overlap_rule/%.pass: proofs/overlap_rule.sby proofs/overlap_rule.sv proofs/sync_late.sv FORCE
	@rm -f $@
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	( cd proofs && timeout -k 10 $(PROOF_TIMEOUT) sby -f -d ../$(@D)/$* overlap_rule.sby $* ) > $(@D)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	result=$$(grep -o 'DONE ([A-Z]*' $(@D)/$*.log | tail -1 | cut -c7-); \
	echo "overlap_rule $*: $${result:-no result} in $$seconds s, exit $$status"; \
	if [ $$status -ne 0 ]; then grep -v Warning $(@D)/$*.log | tail -3; exit 1; fi; \
	echo "overlap_rule $* $$result $$seconds s" > $@
