REPEAT = $(R2_CHECKS)/repeat
REPEAT_BENCH = tb/lpm_repeat_tb.sv
REPEAT_TIMEOUT = 300
REPEAT_PHASES = 100
# trials a phase: core pulses of 60 ns and of the minimum, then management pulses of both kinds
REPEAT_PHASE_TRIALS = 48
REPEAT_CASES = 4
REPEAT_LATE_SYNC = u_cfg_fifo.u_wr_flush_sync
# a run is name:design:late synchronizer or none:pass or fail
REPEAT_RUNS = mended:$(R2_DESIGN):none:pass release:$(R2_EGRESS_DESIGN):none:fail \
	mended_late:$(R2_DESIGN):$(REPEAT_LATE_SYNC):pass release_late:$(R2_EGRESS_DESIGN):$(REPEAT_LATE_SYNC):fail

.PHONY: check-r2-repeat

# two runs side by side with two threads each
check-r2-repeat: SIM_THREADS = 2

check-r2-repeat: $(R2_RTL)/patched.sha $(R2_EGRESS_RTL)/patched.sha $(CHECKS)/cells/models.f
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	@mkdir -p $(REPEAT)
	@rm -f $(foreach run,$(REPEAT_RUNS),$(REPEAT)/$(firstword $(subst :, ,$(run))).*) $(REPEAT)/summary.txt
	@date +%s > $(REPEAT)/start.txt

# file lists, with the late synchronizer model in place of the RTL's where a run names one
	@for run in $(REPEAT_RUNS); do \
		name=$$(echo $$run | cut -d: -f1); design=$$(echo $$run | cut -d: -f2); late=$$(echo $$run | cut -d: -f3); \
		python3 scripts/design_files.py $$design > $(REPEAT)/$$name.rtl.f || exit 1; \
		if [ "$$late" = none ]; then cp $(REPEAT)/$$name.rtl.f $(REPEAT)/$$name.f; continue; fi; \
		sed 's#^.*/sync_cell\.sv$$#tb/sync_cell_late.sv#' $(REPEAT)/$$name.rtl.f > $(REPEAT)/$$name.f; \
		models=$$(grep -c '^tb/sync_cell_late\.sv$$' $(REPEAT)/$$name.f); \
		if [ "$$models" != 1 ]; then echo "$$design lists sync_cell.sv $$models times, not once"; exit 1; fi; \
	done

# runs, two at a time
	@started=0; \
	for run in $(REPEAT_RUNS); do \
		name=$$(echo $$run | cut -d: -f1); late=$$(echo $$run | cut -d: -f3); \
		plusargs="+phases=$(REPEAT_PHASES)"; \
		[ "$$late" = none ] || plusargs="$$plusargs +late_sync=$$late"; \
		( start=$$(date +%s); \
		  timeout -k 10 $(REPEAT_TIMEOUT) $(SIM_CELL_RUN) -f $(REPEAT)/$$name.f $(SCAN_MACROS) -f $(CHECKS)/cells/models.f \
			$(REPEAT_BENCH) $$plusargs > $(REPEAT)/$$name.log 2>&1; \
		  echo "$$? $$(( $$(date +%s) - start ))" > $(REPEAT)/$$name.status ) & \
		started=$$(( started + 1 )); \
		[ $$(( started % 2 )) != 0 ] || wait; \
	done; \
	wait

# verdicts
	@failed=0; \
	for run in $(REPEAT_RUNS); do \
		name=$$(echo $$run | cut -d: -f1); late=$$(echo $$run | cut -d: -f3); want=$$(echo $$run | cut -d: -f4); \
		log=$(REPEAT)/$$name.log; \
		{ read status seconds < $(REPEAT)/$$name.status; } 2>/dev/null || { status=missing; seconds=0; }; \
		sweep=$$(grep -E '^REPEAT SWEEP: [0-9]+ of [0-9]+ trials, [0-9]+ failed, [0-9]+ broke the internal-reset rule$$' $$log 2>/dev/null); \
		counts=$$(echo "$$sweep" | sed -nE 's/^REPEAT SWEEP: ([0-9]+) of ([0-9]+) trials, ([0-9]+) failed, ([0-9]+) broke.*/\1 \2 \3 \4/p'); \
		set -- $$counts; \
		done_trials=$${1:-0}; planned=$${2:-0}; failed_trials=$${3:-0}; rule=$${4:-0}; \
		phase_lines=$$(grep -cE '^REPEAT PHASE [0-9]+ of $(REPEAT_PHASES): ' $$log 2>/dev/null); \
		case_lines=$$(grep -cE '^REPEAT CASE [a-z_]+: [0-9]+ trials, ' $$log 2>/dev/null); \
		case_trials=$$(sed -nE 's/^REPEAT CASE [a-z_]+: ([0-9]+) trials, .*/\1/p' $$log 2>/dev/null | awk '{ total += $$1 } END { print total + 0 }'); \
		late_lines=$$(grep -c '^LATE SYNC ' $$log 2>/dev/null); \
		late_named=$$(grep -cF ".$$late: every change passes in 3 edges" $$log 2>/dev/null); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
		if [ ! -s $$log ]; then state=broken; note="no log"; \
		elif [ "$$status" = 124 ] || [ "$$status" = 137 ]; then state=broken; note="no end within $(REPEAT_TIMEOUT) s"; \
		elif grep -q '^BENCH FAIL .*watchdog' $$log; then state=broken; note="the bench's watchdog ended it"; \
		elif [ -z "$$counts" ] || [ "$$done_trials" != "$$planned" ] || [ "$$planned" != $$(( $(REPEAT_PHASES) * $(REPEAT_PHASE_TRIALS) )) ] \
			|| [ "$$phase_lines" != $(REPEAT_PHASES) ]; then \
			state=broken; note="the sweep did not end, $$phase_lines phase lines (exit $$status)"; \
		elif [ "$$case_lines" != $(REPEAT_CASES) ] || [ "$$case_trials" != "$$planned" ]; then \
			state=broken; note="the case lines do not add up to the sweep line"; \
		elif [ "$$late" = none ] && [ "$$late_lines" != 0 ]; then state=broken; note="$$late_lines synchronizers resolved late where none should"; \
		elif [ "$$late" != none ] && { [ "$$late_lines" != 1 ] || [ "$$late_named" != 1 ]; }; then \
			state=broken; note="$$late_lines synchronizers resolved late, $$late_named of them $$late, where exactly that one should"; \
		elif [ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ "$$failed_trials" = 0 ]; then state=pass; note="BENCH PASS"; \
		elif [ "$$status" = 1 ] && echo "$$verdict" | grep -qE '^BENCH FAIL [0-9]+ errors'; then state=fail; note="$$verdict"; \
		else state=broken; note="$${verdict:-no verdict} (exit $$status)"; fi; \
		if [ $$state = broken ]; then result="FAIL, $$note"; \
		elif [ $$want = pass ] && [ $$state = pass ]; then result="PASS, every trial kept every rule as required"; \
		elif [ $$want = fail ] && [ $$state = fail ] && [ "$$rule" -gt 0 ]; then result="PASS, the internal-reset rule broken as required"; \
		elif [ $$want = pass ]; then result="FAIL, a trial failed where every trial must pass ($$note)"; \
		else result="FAIL, no trial broke the internal-reset rule where one must ($$note)"; fi; \
		echo "$$name: $$done_trials of $$planned trials, $$failed_trials failed, $$rule broke the internal-reset rule, late synchronizer $$late, $$seconds s: $$result" \
			| tee -a $(REPEAT)/summary.txt; \
		grep -E '^REPEAT CASE ' $$log 2>/dev/null | sed 's/^REPEAT CASE /  /' >> $(REPEAT)/summary.txt; \
		grep -E '^REPEAT FAIL ' $$log 2>/dev/null | head -3 | sed 's/^REPEAT FAIL /  /' | tee -a $(REPEAT)/summary.txt; \
		[ $$state != broken ] || tail -3 $$log 2>/dev/null | sed 's/^/  /' | tee -a $(REPEAT)/summary.txt; \
		case "$$result" in PASS*) ;; *) failed=1;; esac; \
	done; \
	echo "the whole check: $$(( $$(date +%s) - $$(cat $(REPEAT)/start.txt) )) s" | tee -a $(REPEAT)/summary.txt; \
	if [ $$failed = 0 ]; then echo "check-r2-repeat: PASS" | tee -a $(REPEAT)/summary.txt; \
	else echo "check-r2-repeat: FAIL, logs in $(REPEAT)" | tee -a $(REPEAT)/summary.txt; exit 1; fi
