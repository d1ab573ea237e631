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
