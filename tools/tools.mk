# Tool calls

# Versions, which enter every stage stamp
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null; eqcheck --version 2>/dev/null)

THREADS := 8

# Synthesis: $(call synthesize,OUT_DIR,SDC,RTL_FILES)
# A constraint that the synthesis tool could not apply stops the step.
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }; \
	if grep 'SDC-002' $(1)/synth.log; then echo "synthesis: a constraint was not applied"; exit 1; fi; \
	grep 'FLOW-040' $(1)/synth.log

# Router script: $(call route,SCRIPT,IN_DB,OUT_DB,LOG)
route = STAGE_IN=$(2) STAGE_OUT=$(3) STAGE_REPORTS=$(dir $(3))reports \
	laypnr -exit -no_init -threads $(THREADS) $(1) > $(4) 2>&1 \
	|| { grep -v '^read \|ODB-0227\|ODB-0394' $(4) | tail -20; exit 1; }

# Router check on a database: $(call route_check,SCRIPT,DB,LOG)
route_check = CHECK_DB=$(2) laypnr -exit -no_init -threads $(THREADS) $(1) > $(3) 2>&1; \
	status=$$?; grep '^check:' $(3); exit $$status

# Equivalence with the RTL: $(call prove,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES)
prove = tools/eqcheck/run.sh $(1) $(2) $(3) $(4)

# Equivalence of a layout netlist with a synthesized one, spare flops taken as the registers
# that the map gives: $(call prove_netlists,WORK_DIR,GOLDEN_NETLIST,CANDIDATE_NETLIST,MAP)
prove_netlists = tools/eqcheck/run_netlists.sh $(1) $(2) $(3) $(4)

# Four-state simulation: $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG)
simulate = poppy sim --threads 1 --build-threads $(THREADS) -f $(1) --top $(2) $(3) > $(4) 2>&1

# Four-state simulation from a random start of one module's registers:
# $(call simulate_random_start,FILE_LIST,TOP,MODULE,SEED,PLUSARGS,LOG)
simulate_random_start = poppy sim --threads 1 --build-threads $(THREADS) -f $(1) --top $(2) --two-state=random:$(4) --two-state-module $(3) $(5) > $(6) 2>&1

# Own sign-off checks

# Netlist simulation in four states, with the cell models' path delays and timing checks off:
# $(call simulate_netlist,FILE_LIST,TOP,PLUSARGS,LOG)
simulate_netlist = poppy sim --threads 1 --build-threads $(THREADS) -nospecify -f $(1) --top $(2) $(3) > $(4) 2>&1

# Workload activity

# Netlist simulation in four states that writes the switching activity of one scope as SAIF:
# $(call simulate_activity,FILE_LIST,TOP,PLUSARGS,SCOPE,SAIF,LOG)
simulate_activity = poppy sim --threads 1 --build-threads $(THREADS) -nospecify -f $(1) --top $(2) $(3) \
	--activity $(5) --activity-scope $(4) > $(6) 2>&1
