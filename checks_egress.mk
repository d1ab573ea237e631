EGRESS = build/checks_r2/egress
EGRESS_BENCH = $(R2_BENCH)/lpm_tb.sv
EGRESS_TIMEOUT = 300
EGRESS_PHASES = 81
EGRESS_HOLD_NS = 20000
EGRESS_LATE_SYNC = u_cfg_fifo.u_rd_flush_sync
# a run is name:design:late synchronizer or none:pass or fail
EGRESS_RUNS = mended:$(R2_DESIGN):$(EGRESS_LATE_SYNC):pass release:$(ECO1_DESIGN):$(EGRESS_LATE_SYNC):fail

.PHONY: check-r2-egress

# both runs side by side with two threads each
check-r2-egress: SIM_THREADS = 2

check-r2-egress: $(R2_RTL)/patched.sha $(ECO1_RTL)/patched.sha $(CHECKS)/cells/models.f
	$(if $(SIM_CELL_RUN),,$(error SIM_CELL_RUN is not defined: the tools give no command for runs with cell models))
	@mkdir -p $(EGRESS)
	@rm -f $(foreach run,$(EGRESS_RUNS),$(EGRESS)/$(firstword $(subst :, ,$(run))).*) $(EGRESS)/summary.txt
	@date +%s > $(EGRESS)/start.txt

# file lists with the late synchronizer model in place of the RTL's
	@for run in $(EGRESS_RUNS); do \
		name=$$(echo $$run | cut -d: -f1); design=$$(echo $$run | cut -d: -f2); \
		python3 scripts/design_files.py $$design > $(EGRESS)/$$name.rtl.f || exit 1; \
		sed 's#^.*/sync_cell\.sv$$#tb/sync_cell_late.sv#' $(EGRESS)/$$name.rtl.f > $(EGRESS)/$$name.f; \
		models=$$(grep -c '^tb/sync_cell_late\.sv$$' $(EGRESS)/$$name.f); \
		if [ "$$models" != 1 ]; then echo "$$design lists sync_cell.sv $$models times, not once"; exit 1; fi; \
	done

# runs
	@for run in $(EGRESS_RUNS); do \
		name=$$(echo $$run | cut -d: -f1); late=$$(echo $$run | cut -d: -f3); \
		plusargs="+test=mgmt_reset_packet +phases=$(EGRESS_PHASES) +hold_ns=$(EGRESS_HOLD_NS)"; \
		[ "$$late" = none ] || plusargs="$$plusargs +late_sync=$$late"; \
		( start=$$(date +%s); \
		  timeout -k 10 $(EGRESS_TIMEOUT) $(SIM_CELL_RUN) -f $(EGRESS)/$$name.f $(SCAN_MACROS) -f $(CHECKS)/cells/models.f \
			$(EGRESS_BENCH) $$plusargs > $(EGRESS)/$$name.log 2>&1; \
		  echo "$$? $$(( $$(date +%s) - start ))" > $(EGRESS)/$$name.status ) & \
	done; \
	wait

# verdicts
	@failed=0; \
	for run in $(EGRESS_RUNS); do \
		name=$$(echo $$run | cut -d: -f1); late=$$(echo $$run | cut -d: -f3); want=$$(echo $$run | cut -d: -f4); \
		log=$(EGRESS)/$$name.log; \
		{ read status seconds < $(EGRESS)/$$name.status; } 2>/dev/null || { status=missing; seconds=0; }; \
		sweep=$$(grep -E '^PACKET SWEEP: [0-9]+ of [0-9]+ phases, [0-9]+ whole, [0-9]+ header lost, [0-9]+ broken,' $$log 2>/dev/null); \
		counts=$$(echo "$$sweep" | sed -nE 's/^PACKET SWEEP: ([0-9]+) of ([0-9]+) phases, ([0-9]+) whole, ([0-9]+) header lost, ([0-9]+) broken,.*/\1 \2 \3 \4 \5/p'); \
		set -- $$counts; \
		done_phases=$${1:-0}; planned=$${2:-0}; whole=$${3:-0}; lost=$${4:-0}; broken=$${5:-0}; \
		lines=$$(grep -cE '^PACKET PHASE [0-9]+ of $(EGRESS_PHASES): ' $$log 2>/dev/null); \
		whole_lines=$$(grep -cE '^PACKET PHASE [0-9]+ of $(EGRESS_PHASES): .*, whole$$' $$log 2>/dev/null); \
		lost_lines=$$(grep -cE '^PACKET PHASE [0-9]+ of $(EGRESS_PHASES): .*, header lost$$' $$log 2>/dev/null); \
		late_lines=$$(grep -c '^LATE SYNC ' $$log 2>/dev/null); \
		late_named=$$(grep -cF ".$$late: every change passes in 3 edges" $$log 2>/dev/null); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
		if [ ! -s $$log ]; then state=broken; note="no log"; \
		elif [ "$$status" = 124 ] || [ "$$status" = 137 ]; then state=broken; note="no end within $(EGRESS_TIMEOUT) s"; \
		elif grep -q '^BENCH FAIL .*watchdog' $$log; then state=broken; note="the bench's watchdog ended it"; \
		elif [ -z "$$counts" ] || [ "$$done_phases" != "$$planned" ] || [ "$$planned" != $(EGRESS_PHASES) ] || [ "$$lines" != "$$planned" ]; then \
			state=broken; note="the sweep did not end, $$lines phase lines (exit $$status)"; \
		elif [ "$$late" = none ] && [ "$$late_lines" != 0 ]; then state=broken; note="$$late_lines synchronizers resolved late where none should"; \
		elif [ "$$late" != none ] && { [ "$$late_lines" != 1 ] || [ "$$late_named" != 1 ]; }; then \
			state=broken; note="$$late_lines synchronizers resolved late, $$late_named of them $$late, where exactly that one should"; \
		elif [ "$$whole_lines" != "$$whole" ] || [ "$$lost_lines" != "$$lost" ] || [ $$(( whole + lost + broken )) != "$$planned" ]; then \
			state=broken; note="the phase lines do not add up to the sweep line"; \
		elif [ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ "$$whole" = "$$planned" ]; then state=pass; note="BENCH PASS"; \
		elif [ "$$status" = 1 ] && echo "$$verdict" | grep -qE '^BENCH FAIL [0-9]+ errors'; then state=fail; note="$$verdict"; \
		else state=broken; note="$${verdict:-no verdict} (exit $$status)"; fi; \
		if [ $$state = broken ]; then result="FAIL, $$note"; \
		elif [ $$want = pass ] && [ $$state = pass ]; then result="PASS, every packet whole as required"; \
		elif [ $$want = fail ] && [ $$state = fail ] && [ "$$lost" -gt 0 ]; then result="PASS, a header lost as required"; \
		elif [ $$want = pass ]; then result="FAIL, a phase failed where every packet must be whole ($$note)"; \
		else result="FAIL, no phase lost the header where one must ($$note)"; fi; \
		echo "$$name: $$whole of $$planned phases whole, $$lost lost the header, $$broken broken otherwise, late synchronizer $$late, $$seconds s: $$result" \
			| tee -a $(EGRESS)/summary.txt; \
		grep -E '^PACKET PHASE .*, (header lost|broken|whole, but a check failed)$$' $$log 2>/dev/null | head -3 | sed 's/^/  /' | tee -a $(EGRESS)/summary.txt; \
		[ $$state != broken ] || tail -3 $$log 2>/dev/null | sed 's/^/  /' | tee -a $(EGRESS)/summary.txt; \
		case "$$result" in PASS*) ;; *) failed=1;; esac; \
	done; \
	echo "the whole check: $$(( $$(date +%s) - $$(cat $(EGRESS)/start.txt) )) s" | tee -a $(EGRESS)/summary.txt; \
	if [ $$failed = 0 ]; then echo "check-r2-egress: PASS" | tee -a $(EGRESS)/summary.txt; \
	else echo "check-r2-egress: FAIL, logs in $(EGRESS)" | tee -a $(EGRESS)/summary.txt; exit 1; fi
