# Testbench builds and runs

TB_BUILD   := build/tb
TB_RTL     := $(wildcard rtl/odc_pkg.sv) $(filter-out rtl/odc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_SOURCES := models/fakeram_256x64.sv $(TB_RTL) tb/odc_model.sv tb/odc_tb.sv

# The wrappers instantiate kit cells, whose models are read from the kit in place
TB_CELLS   := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
TB_THREADS := 8

# Runs, as signoff runs them, each with the period appended last
TB_RUNS           := workload hops fills invalidate faults credits full ring resets random1 random2
TB_ARGS_workload   := +test=workload
TB_ARGS_hops       := +test=hops
TB_ARGS_fills      := +test=fills
TB_ARGS_invalidate := +test=invalidate
TB_ARGS_faults     := +test=faults
TB_ARGS_credits    := +test=credits
TB_ARGS_full       := +test=full
TB_ARGS_ring       := +test=ring
TB_ARGS_resets     := +test=resets
TB_ARGS_random1    := +test=random +seed=1
TB_ARGS_random2    := +test=random +seed=2
TB_PERIOD          := +period_ns=1.111

# Verdict of one run log: the last line of the bench is BENCH PASS and no
# line says BENCH FAIL. Lines that start with "- " are the simulator's own
# closing report.
tb_verdict = if grep -q 'BENCH FAIL' $(1) || [ "$$(grep -v '^- ' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
	echo "bench: $(2) FAILED, see $(1)"; echo $(2) >> $(3); else echo "bench: $(2) passed"; fi

# Verilator build, as signoff builds the bench
TB_VERILATOR := $(TB_BUILD)/verilator/Vodc_tb

$(TB_VERILATOR): $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)/verilator
	@echo "bench: building with Verilator"
	@verilator --binary --timing -Wno-fatal --top-module odc_tb --build-jobs $(TB_THREADS) \
		-Mdir $(TB_BUILD)/verilator -o Vodc_tb $(TB_SOURCES) $(TB_CELLS) > $(TB_BUILD)/verilator/build.log 2>&1 \
		|| { grep -A4 '%Error' $(TB_BUILD)/verilator/build.log | head -40; exit 1; }

# Run one Verilator run: $(call tb_run_verilator,RUN)
tb_run_verilator = echo "bench: run $(1): $(TB_ARGS_$(1)) $(TB_PERIOD)"; \
	start=$$(date +%s%N); \
	timeout 600 $(TB_VERILATOR) $(TB_ARGS_$(1)) $(TB_PERIOD) 2>&1 | tee $(TB_BUILD)/verilator/$(1).log \
		| grep --line-buffered -E '^(PHASE|FIGURE|ERROR|NOTE)'; \
	echo "bench: $(1) took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	$(call tb_verdict,$(TB_BUILD)/verilator/$(1).log,$(1),$(TB_BUILD)/verilator/failed)

.PHONY: tb tb-build tb-verilator tb-four-state tb-four-state-random tb-record-trace ring-bench eco-ring-bench

tb: tb-verilator

tb-build: $(TB_VERILATOR)

tb-verilator: $(TB_VERILATOR)
	@rm -f $(TB_BUILD)/verilator/failed
	@$(foreach run,$(TB_RUNS),$(call tb_run_verilator,$(run));)
	@if [ -s $(TB_BUILD)/verilator/failed ]; then echo "bench: failed runs: $$(tr '\n' ' ' < $(TB_BUILD)/verilator/failed)"; exit 1; fi
	@echo "bench: all $(words $(TB_RUNS)) Verilator runs passed"

# Four-state runs. The simulator call comes from the tools' make include:
# $(call simulate,FILE_LIST,TOP,ARGUMENTS,LOG) runs a bench in four states,
# and $(call simulate_random_start,FILE_LIST,TOP,DESIGN,SEED,ARGUMENTS,LOG)
# starts the named design's registers and memories from random values.
$(TB_BUILD)/four_state/files.f: $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)/four_state
	@printf '%s\n' $(TB_SOURCES) $(TB_CELLS) > $@

tb_run_four_state = echo "bench: four-state run $(1): $(TB_ARGS_$(1)) $(TB_PERIOD)"; \
	start=$$(date +%s%N); \
	$(call simulate,$(TB_BUILD)/four_state/files.f,odc_tb,$(TB_ARGS_$(1)) $(TB_PERIOD),$(TB_BUILD)/four_state/$(1).log); \
	grep -E '^(FIGURE|ERROR)' $(TB_BUILD)/four_state/$(1).log; \
	echo "bench: $(1) took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	$(call tb_verdict,$(TB_BUILD)/four_state/$(1).log,$(1),$(TB_BUILD)/four_state/failed)

tb-four-state: $(TB_BUILD)/four_state/files.f
	@if [ -z '$(value simulate)' ]; then echo "bench: no four-state simulator call (simulate) is defined"; exit 1; fi
	@rm -f $(TB_BUILD)/four_state/failed
	@$(foreach run,$(TB_RUNS),$(call tb_run_four_state,$(run));)
	@if [ -s $(TB_BUILD)/four_state/failed ]; then echo "bench: failed runs: $$(tr '\n' ' ' < $(TB_BUILD)/four_state/failed)"; exit 1; fi
	@echo "bench: all $(words $(TB_RUNS)) four-state runs passed"

# The reset run again from random start states of the design
TB_RANDOM_STARTS := 1 2 3

tb-four-state-random: $(TB_BUILD)/four_state/files.f
	@if [ -z '$(value simulate_random_start)' ]; then echo "bench: no random-start simulator call is defined"; exit 1; fi
	@rm -f $(TB_BUILD)/four_state/failed_random
	@$(foreach start,$(TB_RANDOM_STARTS),echo "bench: resets from random start state $(start)"; \
		$(call simulate_random_start,$(TB_BUILD)/four_state/files.f,odc_tb,odc,$(start),$(TB_ARGS_resets) $(TB_PERIOD),$(TB_BUILD)/four_state/resets_start$(start).log); \
		$(call tb_verdict,$(TB_BUILD)/four_state/resets_start$(start).log,resets_start$(start),$(TB_BUILD)/four_state/failed_random);)
	@if [ -s $(TB_BUILD)/four_state/failed_random ]; then exit 1; fi
	@echo "bench: reset runs from random start states passed"

# Record the workload trace from the RTL
tb-record-trace: $(TB_VERILATOR)
	tests/record_trace.sh $(TB_VERILATOR)

# Unit bench of the ring node, whose counter crossing it times against clk
# and ring resets. It reads the node's registers by name, so it stays out of
# sign-off's bench, which also runs on netlists.
RING_TB_RTL     := rtl
RING_TB_BUILD   := $(TB_BUILD)/ring
RING_TB_SOURCES := $(addprefix $(RING_TB_RTL)/,odc_pkg.sv odc_sync.sv odc_reset_sync.sv odc_clock_gate.sv odc_ring.sv) \
	tb/odc_ring_tb.sv
RING_TB         := $(RING_TB_BUILD)/Vodc_ring_tb

$(RING_TB): $(RING_TB_SOURCES)
	@mkdir -p $(RING_TB_BUILD)
	@echo "bench: building the ring bench with Verilator"
	@verilator --binary --timing -Wno-fatal --top-module odc_ring_tb --build-jobs $(TB_THREADS) \
		-Mdir $(RING_TB_BUILD) -o Vodc_ring_tb $(RING_TB_SOURCES) $(TB_CELLS) > $(RING_TB_BUILD)/build.log 2>&1 \
		|| { grep -A4 '%Error' $(RING_TB_BUILD)/build.log | head -40; exit 1; }

ring-bench: $(RING_TB)
	@echo "bench: ring bench on $(RING_TB_RTL)"
	@timeout 600 $(RING_TB) 2>&1 | tee $(RING_TB_BUILD)/ring.log | grep --line-buffered -E '^(PHASE|NOTE|ERROR|SUMMARY)'
	@if grep -q 'BENCH FAIL' $(RING_TB_BUILD)/ring.log || [ "$$(grep -v '^- ' $(RING_TB_BUILD)/ring.log | tail -n 1)" != "BENCH PASS" ]; then \
		echo "bench: ring bench FAILED, see $(RING_TB_BUILD)/ring.log"; exit 1; fi
	@echo "bench: ring bench passed"

# The same bench on the ECO revision's node
eco-ring-bench:
	@$(MAKE) --no-print-directory eco-sources
	@$(MAKE) --no-print-directory ring-bench RING_TB_RTL=$(ECO)/rtl RING_TB_BUILD=$(ECO)/ring_bench
