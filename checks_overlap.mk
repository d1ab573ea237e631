# overlapping resets of both domains, from the interface's section on resets, in two parts over the same span of
# core-cycle offsets between the pins' falls: a sweep after a first clean reset and random traffic, and power-on
# trials, each a run of its own from a random state of every register and memory with one pin low from power-on
# and the other falling at the offset; the check passes only if the patched RTL passes every trial and the
# release 1.0 RTL fails one on a port rule, and a crash, a time-out or a missing log fails it
OVERLAP = build/overlap
OVERLAP_TIMEOUT = 600
OVERLAP_POWER_TIMEOUT = 120
OVERLAP_BENCH = tb/lpm_overlap_tb.sv
OVERLAP_RUNS = patched:$(ECO1_DESIGN):pass release:designs/lpm_top.json:fail
# 40 core cycles beyond each pin of the minimum length
OVERLAP_FIRST = -51
OVERLAP_LAST = 44
# the power-on trial at offset d takes seed OVERLAP_SEED + d - OVERLAP_FIRST
OVERLAP_SEED = 1
OVERLAP_JOBS = 4

.PHONY: check-reset-overlap

# the sweeps side by side with two threads each, then the power-on trials one thread each
check-reset-overlap: SIM_THREADS = 2

check-reset-overlap: $(ECO1_RTL)/patched.sha $(CHECKS)/cells/models.f
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	$(if $(sim_random_build),,$(error sim_random_build is not defined: the tools give no build for runs from a random state))
	@mkdir -p $(OVERLAP)
	@rm -rf $(foreach run,$(OVERLAP_RUNS),$(OVERLAP)/$(firstword $(subst :, ,$(run))).*) $(OVERLAP)/summary.txt
	@for run in $(OVERLAP_RUNS); do \
		name=$${run%%:*}; design=$$(echo $$run | cut -d: -f2); \
		python3 scripts/design_files.py $$design > $(OVERLAP)/$$name.f || exit 1; \
		( start=$$(date +%s); \
		  timeout -k 10 $(OVERLAP_TIMEOUT) $(SIM_CELL_RUN) -f $(OVERLAP)/$$name.f $(SCAN_MACROS) -f $(CHECKS)/cells/models.f \
			$(OVERLAP_BENCH) --top lpm_overlap_tb +first=$(OVERLAP_FIRST) +last=$(OVERLAP_LAST) > $(OVERLAP)/$$name.log 2>&1; \
		  echo "$$? $$(( $$(date +%s) - start ))" > $(OVERLAP)/$$name.status ) & \
	done; \
	wait
	@for run in $(OVERLAP_RUNS); do \
		name=$${run%%:*}; mkdir -p $(OVERLAP)/$$name.power; \
		( start=$$(date +%s); \
		  $(call sim_random_build,$(OVERLAP)/$$name.power/build,lpm_overlap_tb) -f $(OVERLAP)/$$name.f $(SCAN_MACROS) \
			-f $(CHECKS)/cells/models.f $(OVERLAP_BENCH) > $(OVERLAP)/$$name.power/build.log 2>&1; \
		  echo "$$? $$(( $$(date +%s) - start ))" > $(OVERLAP)/$$name.power/build.status ) & \
	done; \
	wait
	@start=$$(date +%s); \
	for run in $(OVERLAP_RUNS); do \
		name=$${run%%:*}; \
		for offset in $$(seq -- $(OVERLAP_FIRST) $(OVERLAP_LAST)); do \
			echo $$name $$offset $$(( $(OVERLAP_SEED) + offset - ($(OVERLAP_FIRST)) )); \
		done; \
	done | xargs -P $(OVERLAP_JOBS) -n 3 sh -c 'start=$$(date +%s); \
		timeout -k 5 $(OVERLAP_POWER_TIMEOUT) $(OVERLAP)/$$0.power/build/lpm_overlap_tb +power_on=$$1 +seed=$$2 \
			$(call sim_random_seed,$$2) > $(OVERLAP)/$$0.power/$$1.log 2>&1; \
		echo "$$? $$(( $$(date +%s) - start ))" > $(OVERLAP)/$$0.power/$$1.status'; \
	echo "power-on trials of every run: $$(( $$(date +%s) - start )) s with $(OVERLAP_JOBS) runs side by side" \
		> $(OVERLAP)/power_time.txt
	@failed=0; \
	for run in $(OVERLAP_RUNS); do \
		name=$${run%%:*}; want=$${run##*:}; log=$(OVERLAP)/$$name.log; power=$(OVERLAP)/$$name.power; \
		{ read status seconds < $(OVERLAP)/$$name.status; } 2>/dev/null || { status=missing; seconds=0; }; \
		sweep=$$(grep -E '^OVERLAP SWEEP: [0-9]+ of [0-9]+ trials' $$log); \
		done_trials=$$(echo "$$sweep" | sed -E 's/^OVERLAP SWEEP: ([0-9]+) of ([0-9]+) trials.*/\1/'); \
		planned=$$(echo "$$sweep" | sed -E 's/^OVERLAP SWEEP: ([0-9]+) of ([0-9]+) trials.*/\2/'); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		if [ ! -s $$log ]; then sweep_state=broken; sweep_note="no log"; \
		elif [ "$$status" = 124 ] || [ "$$status" = 137 ]; then sweep_state=broken; sweep_note="no end within $(OVERLAP_TIMEOUT) s"; \
		elif grep -q '^BENCH FAIL watchdog' $$log; then sweep_state=broken; sweep_note="the bench's watchdog ended it"; \
		elif [ -z "$$sweep" ] || [ "$$done_trials" != "$$planned" ]; then sweep_state=broken; sweep_note="the sweep did not end (exit $$status)"; \
		elif [ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ]; then sweep_state=pass; sweep_note="BENCH PASS"; \
		elif [ "$$status" = 1 ] && echo "$$verdict" | grep -qE '^BENCH FAIL [0-9]+ of [0-9]+ trials'; then \
			sweep_state=fail; sweep_note="$$verdict"; \
		else sweep_state=broken; sweep_note="$${verdict:-no verdict} (exit $$status)"; fi; \
		echo "$$name sweep: $$sweep_state, $$sweep_note; $$sweep; $$seconds s" | tee -a $(OVERLAP)/summary.txt; \
		{ read build_status build_seconds < $$power/build.status; } 2>/dev/null || { build_status=missing; build_seconds=0; }; \
		passed=0; failing=0; broken=0; trial_seconds=0; : > $$power/failed.txt; : > $$power/broken.txt; \
		for offset in $$(seq -- $(OVERLAP_FIRST) $(OVERLAP_LAST)); do \
			trial=$$power/$$offset.log; \
			{ read trial_status trial_time < $$power/$$offset.status; } 2>/dev/null || { trial_status=missing; trial_time=0; }; \
			trial_seconds=$$(( trial_seconds + trial_time )); \
			trial_verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$trial 2>/dev/null | tail -1); \
			judged=$$(grep -cE '^POWER-ON seed [0-9]+ TRIAL offset' $$trial 2>/dev/null); \
			if [ "$$judged" = 1 ] && [ "$$trial_status" = 0 ] && [ "$$trial_verdict" = "BENCH PASS" ]; then \
				passed=$$(( passed + 1 )); \
			elif [ "$$judged" = 1 ] && [ "$$trial_status" = 1 ] && echo "$$trial_verdict" | grep -qE '^BENCH FAIL 1 of 1 trials, first at '; then \
				failing=$$(( failing + 1 )); echo "  failed: $${trial_verdict#BENCH FAIL 1 of 1 trials, first at }" >> $$power/failed.txt; \
			else \
				broken=$$(( broken + 1 )); \
				echo "  no verdict: offset $$offset, $${trial_verdict:-no BENCH line} (exit $$trial_status, $$judged trial lines)" >> $$power/broken.txt; \
			fi; \
		done; \
		classes=$$(grep -hE '^POWER-ON seed [0-9]+ TRIAL offset' $$power/*.log 2>/dev/null \
			| sed -E 's/^POWER-ON seed [0-9]+ TRIAL offset -?[0-9]+ ([a-z]+): ([a-z ]+),.*, (pass|FAIL).*/\1 \2 \3/' \
			| sort | uniq -c | sed -E 's/^ *([0-9]+) /\1 /' | paste -sd, - | sed 's/,/, /g'); \
		echo "$$name power-on: $$passed passed, $$failing failed, $$broken without a verdict of $$(seq -- $(OVERLAP_FIRST) $(OVERLAP_LAST) | wc -l) trials (build exit $$build_status, $$build_seconds s; trials $$trial_seconds s in all); $${classes:-no trial line}" \
			| tee -a $(OVERLAP)/summary.txt; \
		cat $$power/failed.txt $$power/broken.txt | head -20 | tee -a $(OVERLAP)/summary.txt; \
		more=$$(( $$(cat $$power/failed.txt $$power/broken.txt | wc -l) - 20 )); \
		[ $$more -le 0 ] || echo "  and $$more more in $$power/failed.txt and $$power/broken.txt" | tee -a $(OVERLAP)/summary.txt; \
		if [ $$sweep_state = broken ] || [ $$broken != 0 ]; then result="FAIL, a run ended without a verdict"; \
		elif [ $$want = pass ] && [ $$sweep_state = pass ] && [ $$failing = 0 ]; then result="PASS, every trial passed as required"; \
		elif [ $$want = fail ] && { [ $$sweep_state = fail ] || [ $$failing != 0 ]; }; then result="PASS, it failed on a port rule as required"; \
		elif [ $$want = pass ]; then result="FAIL, a trial failed where every trial must pass"; \
		else result="FAIL, every trial passed where a failure on a port rule is required"; fi; \
		echo "$$name: $$result" | tee -a $(OVERLAP)/summary.txt; \
		case "$$result" in PASS*) ;; *) failed=1;; esac; \
	done; \
	cat $(OVERLAP)/power_time.txt | tee -a $(OVERLAP)/summary.txt; \
	if [ $$failed = 0 ]; then echo "check-reset-overlap: PASS" | tee -a $(OVERLAP)/summary.txt; \
	else echo "check-reset-overlap: FAIL, logs in $(OVERLAP)" | tee -a $(OVERLAP)/summary.txt; exit 1; fi
