# overlapping resets of both domains, from the interface's section on resets, in two parts over the same span of
# core-cycle offsets between the pins' falls: a sweep after a first clean reset and random traffic, and power-on
# trials, each a run of its own from a random state of every register and memory with one pin low from power-on
# and the other falling at the offset; a second set of power-on trials takes many seeds at each overlapping
# offset, each with a COMMIT of a 4-bin set before its first beat in place of the default set's accumulation;
# the check passes only if the patched RTL passes every trial and the release 1.0 RTL fails one on a port rule,
# and a crash, a time-out or a missing log fails it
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
# the short set's offsets, those of an overlapping pair at the minimum lengths, and seeds: trial k at offset d
# takes seed OVERLAP_SHORT_SEED + 1000 (d - OVERLAP_SHORT_FIRST) + k, so that more seeds keep the first ones
OVERLAP_SHORT_FIRST = -10
OVERLAP_SHORT_LAST = 3
OVERLAP_SHORT_SEEDS = 200
OVERLAP_SHORT_SEED = 100000
OVERLAP_SHORT_TIMEOUT = 30
OVERLAP_JOBS = 4

.PHONY: check-reset-overlap

# the sweeps side by side with two threads each, then the power-on trials of both sets one thread each
check-reset-overlap: SIM_THREADS = 2

check-reset-overlap: $(ECO1_RTL)/patched.sha $(CHECKS)/cells/models.f
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	$(if $(sim_random_build),,$(error sim_random_build is not defined: the tools give no build for runs from a random state))
	@if [ $(OVERLAP_SHORT_SEEDS) -lt 1 ] || [ $(OVERLAP_SHORT_SEEDS) -gt 1000 ]; then \
		echo "OVERLAP_SHORT_SEEDS is $(OVERLAP_SHORT_SEEDS), outside 1 to 1000"; exit 1; fi
	@mkdir -p $(OVERLAP)
	@rm -rf $(foreach run,$(OVERLAP_RUNS),$(OVERLAP)/$(firstword $(subst :, ,$(run))).*) $(OVERLAP)/summary.txt
	@date +%s > $(OVERLAP)/start.txt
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
		name=$${run%%:*}; mkdir -p $(OVERLAP)/$$name.power $(OVERLAP)/$$name.short; \
		( start=$$(date +%s); \
		  $(call sim_random_build,$(OVERLAP)/$$name.power/build,lpm_overlap_tb) -f $(OVERLAP)/$$name.f $(SCAN_MACROS) \
			-f $(CHECKS)/cells/models.f $(OVERLAP_BENCH) > $(OVERLAP)/$$name.power/build.log 2>&1; \
		  echo "$$? $$(( $$(date +%s) - start ))" > $(OVERLAP)/$$name.power/build.status ) & \
	done; \
	wait
	@for run in $(OVERLAP_RUNS); do \
		name=$${run%%:*}; \
		for offset in $$(seq -- $(OVERLAP_FIRST) $(OVERLAP_LAST)); do \
			echo $$offset $$offset $$(( $(OVERLAP_SEED) + offset - ($(OVERLAP_FIRST)) )); \
		done > $(OVERLAP)/$$name.power/trials.txt; \
		for offset in $$(seq -- $(OVERLAP_SHORT_FIRST) $(OVERLAP_SHORT_LAST)); do \
			for trial in $$(seq 0 $$(( $(OVERLAP_SHORT_SEEDS) - 1 ))); do \
				seed=$$(( $(OVERLAP_SHORT_SEED) + 1000 * (offset - ($(OVERLAP_SHORT_FIRST))) + trial )); \
				echo $$offset.$$seed $$offset $$seed; \
			done; \
		done > $(OVERLAP)/$$name.short/trials.txt; \
	done
	@start=$$(date +%s); \
	{ for run in $(OVERLAP_RUNS); do \
		sed "s/^/$${run%%:*} power 0 $(OVERLAP_POWER_TIMEOUT) /" $(OVERLAP)/$${run%%:*}.power/trials.txt; \
	  done; \
	  for run in $(OVERLAP_RUNS); do \
		sed "s/^/$${run%%:*} short 1 $(OVERLAP_SHORT_TIMEOUT) /" $(OVERLAP)/$${run%%:*}.short/trials.txt; \
	  done; } | xargs -P $(OVERLAP_JOBS) -n 7 sh -c 'start=$$(date +%s%N); \
		timeout -k 5 $$3 $(OVERLAP)/$$0.power/build/lpm_overlap_tb +power_on=$$5 +seed=$$6 +short_set=$$2 \
			$(call sim_random_seed,$$6) > $(OVERLAP)/$$0.$$1/$$4.log 2>&1; \
		echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(OVERLAP)/$$0.$$1/$$4.status'; \
	echo "power-on trials of both sets and every run: $$(( $$(date +%s) - start )) s with $(OVERLAP_JOBS) runs side by side" \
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
		failing_sets=0; broken_sets=0; \
		for set in power short; do \
			folder=$(OVERLAP)/$$name.$$set; \
			if [ $$set = power ]; then \
				class='[a-z]+'; planned=$$(seq -- $(OVERLAP_FIRST) $(OVERLAP_LAST) | wc -l); \
				title="$$name power-on"; \
				span="build exit $$build_status, $$build_seconds s"; \
			else \
				class=overlapping; planned=$$(( $$(seq -- $(OVERLAP_SHORT_FIRST) $(OVERLAP_SHORT_LAST) | wc -l) * $(OVERLAP_SHORT_SEEDS) )); \
				title="$$name power-on, short set"; \
				span="$(OVERLAP_SHORT_SEEDS) seeds at each offset from $(OVERLAP_SHORT_FIRST) to $(OVERLAP_SHORT_LAST)"; \
			fi; \
			: > $$folder/failed.txt; : > $$folder/broken.txt; \
			tally=$$(awk -v folder=$$folder -v class="$$class" -v planned=$$planned ' \
				{ count++; trial = folder "/" $$1 ".log"; status = "missing"; time = 0; verdict = ""; lines = 0; judged = 0; \
				  if ((getline line < (folder "/" $$1 ".status")) > 0) { split(line, word, " "); status = word[1]; time = word[2] } \
				  close(folder "/" $$1 ".status"); total += time; \
				  while ((getline line < trial) > 0) { \
				    if (line ~ /^BENCH (PASS|FAIL)/) verdict = line; \
				    if (line ~ /^POWER-ON seed [0-9]+ TRIAL offset/) { \
				      lines++; if (line ~ ("^POWER-ON seed " $$3 " TRIAL offset " $$2 " " class ": ")) judged++ } } \
				  close(trial); \
				  if (lines == 1 && judged == 1 && status == "0" && verdict == "BENCH PASS") passed++; \
				  else if (lines == 1 && judged == 1 && status == "1" && index(verdict, "BENCH FAIL 1 of 1 trials, first at ") == 1) { \
				    failing++; print "  failed: " substr(verdict, 36) > (folder "/failed.txt") } \
				  else { broken++; print "  no verdict: offset " $$2 ", seed " $$3 ", " (verdict == "" ? "no BENCH line" : verdict) \
				    " (exit " status ", " lines " trial lines, " judged " of them of this trial and class)" > (folder "/broken.txt") } } \
				END { if (count != planned) { broken++; print "  " count + 0 " trials listed, " planned " planned" > (folder "/broken.txt") } \
				  print passed + 0, failing + 0, broken + 0, count + 0, int(total / 1000) }' $$folder/trials.txt); \
			set -- $$tally; \
			if [ $$# != 5 ]; then set -- 0 0 1 0 0; echo "  the trials could not be counted" >> $$folder/broken.txt; fi; \
			passed=$$1; failing=$$2; broken=$$3; count=$$4; trial_seconds=$$5; \
			classes=$$(grep -hE '^POWER-ON seed [0-9]+ TRIAL offset' $$folder/*.log 2>/dev/null \
				| sed -E 's/^POWER-ON seed [0-9]+ TRIAL offset -?[0-9]+ ([a-z]+): ([a-z ]+),.*, (pass|FAIL).*/\1 \2 \3/' \
				| sort | uniq -c | sed -E 's/^ *([0-9]+) /\1 /' | paste -sd, - | sed 's/,/, /g'); \
			echo "$$title: $$passed passed, $$failing failed, $$broken without a verdict of $$count trials ($$span; trials $$trial_seconds s in all); $${classes:-no trial line}" \
				| tee -a $(OVERLAP)/summary.txt; \
			cat $$folder/failed.txt $$folder/broken.txt | head -20 | tee -a $(OVERLAP)/summary.txt; \
			more=$$(( $$(cat $$folder/failed.txt $$folder/broken.txt | wc -l) - 20 )); \
			[ $$more -le 0 ] || echo "  and $$more more in $$folder/failed.txt and $$folder/broken.txt" | tee -a $(OVERLAP)/summary.txt; \
			[ $$failing = 0 ] || failing_sets=$$(( failing_sets + 1 )); \
			[ $$broken = 0 ] || broken_sets=$$(( broken_sets + 1 )); \
		done; \
		if [ $$sweep_state = broken ] || [ $$broken_sets != 0 ]; then result="FAIL, a run ended without a verdict"; \
		elif [ $$want = pass ] && [ $$sweep_state = pass ] && [ $$failing_sets = 0 ]; then result="PASS, every trial passed as required"; \
		elif [ $$want = fail ] && { [ $$sweep_state = fail ] || [ $$failing_sets != 0 ]; }; then result="PASS, it failed on a port rule as required"; \
		elif [ $$want = pass ]; then result="FAIL, a trial failed where every trial must pass"; \
		else result="FAIL, every trial passed where a failure on a port rule is required"; fi; \
		echo "$$name: $$result" | tee -a $(OVERLAP)/summary.txt; \
		case "$$result" in PASS*) ;; *) failed=1;; esac; \
	done; \
	cat $(OVERLAP)/power_time.txt | tee -a $(OVERLAP)/summary.txt; \
	echo "the whole check: $$(( $$(date +%s) - $$(cat $(OVERLAP)/start.txt) )) s" | tee -a $(OVERLAP)/summary.txt; \
	if [ $$failed = 0 ]; then echo "check-reset-overlap: PASS" | tee -a $(OVERLAP)/summary.txt; \
	else echo "check-reset-overlap: FAIL, logs in $(OVERLAP)" | tee -a $(OVERLAP)/summary.txt; exit 1; fi
