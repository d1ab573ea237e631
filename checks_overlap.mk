# overlapping resets of both domains, from the interface's section on resets, in two parts over the same span of
# core-cycle offsets between the pins' falls: a sweep after a first clean reset and random traffic, and power-on
# trials, each a run of its own from a random state of every register and memory with one pin low from power-on
# and the other falling at the offset; a second set of power-on trials takes many seeds at each overlapping
# offset, each with a COMMIT of a 4-bin set before its first beat in place of the default set's accumulation;
# a third part takes held-longer pairs, one pin at its minimum length inside the other, which is held longer and
# rises last, each in a run of its own after a clean reset and again at power-on;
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
# held-longer pairs: the long pin's lengths in cycles of its own clock, the count of offsets of the short pin's
# fall spread from one core cycle after the long pin's fall to the last at which it rises a core cycle or more
# before the long one, and the power-on seeds of each pair; pair p takes seed OVERLAP_HELD_SEED + 1000 p after a
# clean reset and that seed plus k for its power-on trial k
OVERLAP_HELD_CORE_LENGTHS = 16 24 32 48
OVERLAP_HELD_MGMT_LENGTHS = 8 16 32 48
OVERLAP_HELD_OFFSETS = 4
OVERLAP_HELD_SEEDS = 10
OVERLAP_HELD_SEED = 200000
OVERLAP_HELD_TIMEOUT = 60
# the bench's clock periods in ps and the minimum length of each pin in cycles of its clock
OVERLAP_CORE_PS = 941
OVERLAP_MGMT_PS = 2500
OVERLAP_MINIMUM_CYCLES = 4
OVERLAP_JOBS = 4

.PHONY: check-reset-overlap

# the sweeps side by side with two threads each, then the trials of the other sets one thread each
check-reset-overlap: SIM_THREADS = 2

check-reset-overlap: $(ECO1_RTL)/patched.sha $(CHECKS)/cells/models.f
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	$(if $(sim_random_build),,$(error sim_random_build is not defined: the tools give no build for runs from a random state))
	@if [ $(OVERLAP_SHORT_SEEDS) -lt 1 ] || [ $(OVERLAP_SHORT_SEEDS) -gt 1000 ]; then \
		echo "OVERLAP_SHORT_SEEDS is $(OVERLAP_SHORT_SEEDS), outside 1 to 1000"; exit 1; fi
	@if [ $(OVERLAP_HELD_SEEDS) -lt 1 ] || [ $(OVERLAP_HELD_SEEDS) -gt 1000 ] || [ $(OVERLAP_HELD_OFFSETS) -lt 2 ]; then \
		echo "OVERLAP_HELD_SEEDS is $(OVERLAP_HELD_SEEDS), outside 1 to 1000, or OVERLAP_HELD_OFFSETS $(OVERLAP_HELD_OFFSETS) is below 2"; exit 1; fi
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
			seed=$$(( $(OVERLAP_SEED) + offset - ($(OVERLAP_FIRST)) )); \
			echo "$$offset $$offset $$seed +power_on=$$offset +seed=$$seed +short_set=0"; \
		done > $(OVERLAP)/$$name.power/trials.txt; \
		for offset in $$(seq -- $(OVERLAP_SHORT_FIRST) $(OVERLAP_SHORT_LAST)); do \
			for trial in $$(seq 0 $$(( $(OVERLAP_SHORT_SEEDS) - 1 ))); do \
				seed=$$(( $(OVERLAP_SHORT_SEED) + 1000 * (offset - ($(OVERLAP_SHORT_FIRST))) + trial )); \
				echo "$$offset.$$seed $$offset $$seed +power_on=$$offset +seed=$$seed +short_set=1"; \
			done; \
		done > $(OVERLAP)/$$name.short/trials.txt; \
	done
	@for run in $(OVERLAP_RUNS); do \
		name=$${run%%:*}; held=$(OVERLAP)/$$name.held; mkdir -p $$held $$held.power; \
		: > $$held/trials.txt; : > $$held.power/trials.txt; \
		pair=0; \
		for order in core management; do \
			if [ $$order = core ]; then \
				lengths="$(OVERLAP_HELD_CORE_LENGTHS)"; pin=core_cycles; sign=; \
				period=$(OVERLAP_CORE_PS); other=$$(( $(OVERLAP_MINIMUM_CYCLES) * $(OVERLAP_MGMT_PS) )); \
			else \
				lengths="$(OVERLAP_HELD_MGMT_LENGTHS)"; pin=mgmt_cycles; sign=-; \
				period=$(OVERLAP_MGMT_PS); other=$$(( $(OVERLAP_MINIMUM_CYCLES) * $(OVERLAP_CORE_PS) )); \
			fi; \
			for length in $$lengths; do \
				last=$$(( (length * period - other - $(OVERLAP_CORE_PS)) / $(OVERLAP_CORE_PS) )); \
				if [ $$last -lt $(OVERLAP_HELD_OFFSETS) ]; then \
					echo "a $$order pin of $$length cycles holds $$last offsets of the other pin inside it, fewer than $(OVERLAP_HELD_OFFSETS)"; \
					exit 1; \
				fi; \
				for place in $$(seq 0 $$(( $(OVERLAP_HELD_OFFSETS) - 1 ))); do \
					step=$$(( 1 + (2 * place * (last - 1) + $(OVERLAP_HELD_OFFSETS) - 1) / (2 * ($(OVERLAP_HELD_OFFSETS) - 1)) )); \
					offset=$$sign$$step; seed=$$(( $(OVERLAP_HELD_SEED) + 1000 * pair )); \
					echo "$$order.$$length.$$step $$offset $$seed +first=$$offset +last=$$offset +$$pin=$$length +seed=$$seed" \
						>> $$held/trials.txt; \
					for trial in $$(seq 0 $$(( $(OVERLAP_HELD_SEEDS) - 1 ))); do \
						echo "$$order.$$length.$$step.$$(( seed + trial )) $$offset $$(( seed + trial )) +power_on=$$offset +$$pin=$$length +seed=$$(( seed + trial )) +short_set=1"; \
					done >> $$held.power/trials.txt; \
					pair=$$(( pair + 1 )); \
				done; \
			done; \
		done; \
	done
	@start=$$(date +%s); \
	for set in power:$(OVERLAP_POWER_TIMEOUT) held:$(OVERLAP_HELD_TIMEOUT) short:$(OVERLAP_SHORT_TIMEOUT) \
		held.power:$(OVERLAP_SHORT_TIMEOUT); do \
		for run in $(OVERLAP_RUNS); do \
			sed "s/^/$${run%%:*} $${set%%:*} $${set##*:} /" $(OVERLAP)/$${run%%:*}.$${set%%:*}/trials.txt; \
		done; \
	done | xargs -P $(OVERLAP_JOBS) -L 1 sh -c 'name=$$0; set=$$1; limit=$$2; trial=$$3; seed=$$5; shift 5; \
		start=$$(date +%s%N); \
		timeout -k 5 $$limit $(OVERLAP)/$$name.power/build/lpm_overlap_tb "$$@" \
			$(call sim_random_seed,$$seed) > $(OVERLAP)/$$name.$$set/$$trial.log 2>&1; \
		echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(OVERLAP)/$$name.$$set/$$trial.status'; \
	echo "trials of the power-on and held-longer sets and every run: $$(( $$(date +%s) - start )) s with $(OVERLAP_JOBS) runs side by side" \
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
		held_pairs=$$(( ($(words $(OVERLAP_HELD_CORE_LENGTHS)) + $(words $(OVERLAP_HELD_MGMT_LENGTHS))) * $(OVERLAP_HELD_OFFSETS) )); \
		for set in power short held held.power; do \
			folder=$(OVERLAP)/$$name.$$set; \
			class=overlapping; head="POWER-ON seed "; need=; \
			case $$set in \
			power) \
				class='[a-z]+'; planned=$$(seq -- $(OVERLAP_FIRST) $(OVERLAP_LAST) | wc -l); \
				title="$$name power-on"; \
				span="build exit $$build_status, $$build_seconds s";; \
			short) \
				planned=$$(( $$(seq -- $(OVERLAP_SHORT_FIRST) $(OVERLAP_SHORT_LAST) | wc -l) * $(OVERLAP_SHORT_SEEDS) )); \
				title="$$name power-on, short set"; \
				span="$(OVERLAP_SHORT_SEEDS) seeds at each offset from $(OVERLAP_SHORT_FIRST) to $(OVERLAP_SHORT_LAST)";; \
			held) \
				head=; need=", default set, "; planned=$$held_pairs; \
				title="$$name held-longer pairs after a clean reset"; \
				span="core pin held $(OVERLAP_HELD_CORE_LENGTHS) core cycles, management pin held $(OVERLAP_HELD_MGMT_LENGTHS) management cycles, $(OVERLAP_HELD_OFFSETS) offsets of the other pin inside each, default set";; \
			*) \
				need=", short set, "; planned=$$(( held_pairs * $(OVERLAP_HELD_SEEDS) )); \
				title="$$name held-longer pairs at power-on"; \
				span="the same pairs, $(OVERLAP_HELD_SEEDS) seeds each, short set";; \
			esac; \
			: > $$folder/failed.txt; : > $$folder/broken.txt; \
			tally=$$(awk -v folder=$$folder -v class="$$class" -v planned=$$planned -v head="$$head" -v need="$$need" ' \
				{ count++; trial = folder "/" $$1 ".log"; status = "missing"; time = 0; verdict = ""; lines = 0; judged = 0; \
				  if ((getline line < (folder "/" $$1 ".status")) > 0) { split(line, word, " "); status = word[1]; time = word[2] } \
				  close(folder "/" $$1 ".status"); total += time; \
				  label = ""; order = ""; misplaced = 0; \
				  if (need != "") { split($$1, part, "."); order = part[1]; label = order " pin held " part[2] " cycles, " } \
				  while ((getline line < trial) > 0) { \
				    if (line ~ /^BENCH (PASS|FAIL)/) verdict = line; \
				    if (line ~ /^(POWER-ON seed [0-9]+ )?TRIAL offset/) { \
				      lines++; \
				      if (line ~ ("^" (head == "" ? "" : head $$3 " ") "TRIAL offset " $$2 " " class ": ") \
				          && (need == "" || index(line, need) > 0)) judged++; \
				      if (order != "") { \
				        pins = line; sub(/.*, core pin /, "", pins); split(pins, at, /[ ,]+/); \
				        if (order == "core" && !(at[1] + 0 < at[7] + 0 && at[9] + 0 < at[3] + 0)) misplaced++; \
				        if (order == "management" && !(at[7] + 0 < at[1] + 0 && at[3] + 0 < at[9] + 0)) misplaced++ } } } \
				  close(trial); \
				  if (misplaced > 0) judged = 0; \
				  if (lines == 1 && judged == 1 && status == "0" && verdict == "BENCH PASS") passed++; \
				  else if (lines == 1 && judged == 1 && status == "1" && index(verdict, "BENCH FAIL 1 of 1 trials, first at ") == 1) { \
				    failing++; print "  failed: " label substr(verdict, 36) > (folder "/failed.txt") } \
				  else { broken++; print "  no verdict: " label "offset " $$2 ", seed " $$3 ", " (verdict == "" ? "no BENCH line" : verdict) \
				    " (exit " status ", " lines " trial lines, " judged " of them of this trial and class" \
				    (misplaced > 0 ? ", the short pin not inside the long one" : "") ")" > (folder "/broken.txt") } } \
				END { if (count != planned) { broken++; print "  " count + 0 " trials listed, " planned " planned" > (folder "/broken.txt") } \
				  print passed + 0, failing + 0, broken + 0, count + 0, int(total / 1000) }' $$folder/trials.txt); \
			set -- $$tally; \
			if [ $$# != 5 ]; then set -- 0 0 1 0 0; echo "  the trials could not be counted" >> $$folder/broken.txt; fi; \
			passed=$$1; failing=$$2; broken=$$3; count=$$4; trial_seconds=$$5; \
			classes=$$(grep -hE '^(POWER-ON seed [0-9]+ )?TRIAL offset' $$folder/*.log 2>/dev/null \
				| sed -E 's/^(POWER-ON seed [0-9]+ )?TRIAL offset -?[0-9]+ ([a-z]+): ([a-z ]+),.*, (pass|FAIL).*/\2 \3 \4/' \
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
