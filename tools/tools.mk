SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# layout and simulation command lines
PNR_THREADS ?= 8
# the layout scripts read the router's own options from the hook file
PNR_HOOKS = tools/pnr_hooks.tcl
PNR_RUN = env PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)
SIM_RUN = $(SIM) sim
SIM_VERILATE = $(SIM) verilate

# a bench built once for many runs, each from a random state of every register and memory drawn from its seed:
# $(call sim_random_build,FOLDER,TOP) FILES writes FOLDER/TOP, run as FOLDER/TOP $(call sim_random_seed,SEED)
# the bench's own variables without an initial value start random too
sim_random_build = $(SIM_VERILATE) --binary --timing --x-initial unique --x-assign unique -j $(SIM_THREADS) \
	--top-module $(2) -Mdir $(1) -o $(2)
sim_random_seed = +verilator+rand+reset+2 +verilator+seed+$(1)

# netlist runs with the kit's cell models, their timing paths and checks left out
SIM_THREADS ?= 4
SIM_CELL_RUN = $(SIM_RUN) --threads $(SIM_THREADS) -nospecify

# synthesis of a level: $(call synthesize,TOP,FOLDER,SDC,BLACKBOXES,LIBERTY)
# a constraint that synthesis could not apply is only a warning in its log, so it stops the make call here
# a clock relaxed for one far path is shouted, since the rest of that clock is then built slow
define synthesize
@echo "synthesis of $(1) into $(2)"
@$(SYNTH) tools/synth.tcl top=$(1) out=$(2) files=$(2)/files.f include=$(2)/include.f sdc=$(3) \
	"blackbox=$(4)" "liberty=$(5)" dont_use=$(SYNTH_DONT_USE) threads=$(SYNTH_THREADS) \
	> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
@if grep 'SDC-002' $(2)/synth.log; then echo "$(1): a constraint was not applied"; rm -f $(2)/$(1).v; exit 1; fi
@grep -h -e 'FLOW-040' -e 'FLOW-041' -e 'FLOW-042' -e 'FLOW-046' -e 'PROOF-001' $(2)/synth.log > $(2)/timing.txt || true
@cat $(2)/timing.txt
@if grep -q 'FLOW-042' $(2)/timing.txt; then echo "$(1): a path misses the clock by far and synthesis relaxed the whole clock: mend that path first"; fi
endef

# equivalence of a netlist with the RTL: $(call equivalence,TOP,NETLIST,STAGES,DESIGN,FOLDER,CLOCKS,SCAN_OUTPUTS,PHYSICAL_CELLS,BLACKBOXES)
define equivalence
@echo "equivalence of $(2) with the RTL of $(1)"
@tools/equiv top=$(1) netlist=$(2) stages=$(3) design=$(4) work=$(5) "clocks=$(6)" "scan_ports=$(7)" \
	"drop_cells=$(8)" "blackbox=$(9)" "liberty=$(SYNTH_LIBERTY)" threads=$(EQUIV_THREADS) budget=$(EQUIV_BUDGET)
endef
