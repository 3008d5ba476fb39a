# Stale-forward ECO revision

# The ECO's sources are copies of rtl and tb with the patches applied
ECO := build/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL := $(patsubst rtl/%,$(ECO)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO_TB := models/fakeram_256x64.sv $(patsubst rtl/%,$(ECO)/rtl/%,$(TB_RTL)) $(ECO)/tb/odc_model.sv $(ECO)/tb/odc_tb.sv
ECO_CONFIG := signoff/odc_eco.toml

# Runs: every base run and the stale-forward run
ECO_RUNS := $(TB_RUNS) stale
TB_ARGS_stale := +test=stale

# Largest synthesized cell increase that the ECO may bring
ECO_CELL_BUDGET := 300

.PHONY: eco-sources eco-synth eco-cells eco-tb eco-function eco-mutants

# Apply each patch to fresh copies, after a dry run, so that a patch that no
# longer applies exactly stops the build
eco-sources: $(ECO)/sources.done
$(ECO)/sources.done: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	@echo "eco: copying rtl and tb to $(ECO)"
	@rm -rf $(ECO)/rtl $(ECO)/tb $@ && mkdir -p $(ECO)
	@cp -r rtl tb $(ECO)/
	@for patch_file in $(ECO_PATCHES); do \
		echo "eco: applying $$patch_file"; \
		patch -d $(ECO) -p1 --fuzz=0 --dry-run --quiet < $$patch_file \
			|| { echo "eco: $$patch_file does not apply to the current rtl and tb"; exit 1; }; \
		patch -d $(ECO) -p1 --fuzz=0 --quiet --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@touch $@

# Synthesis of the patched RTL
eco-synth: $(ECO)/synth/odc.v
$(ECO)/synth/odc.v: $(ECO)/sources.done $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	@echo "eco: synthesis of the patched RTL"
	@rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	@$(call synthesize,$(ECO)/synth,$(FUNC_SDC),$(ECO_RTL))

# Cell increase of the patched netlist over the base netlist, against the budget.
# Resynthesis of the whole block remaps hundreds of cells for any change (one
# added register read in STATUS moved the count by -708), so a failure here
# is not conclusive, and the frozen layout's goal on cells_added and
# cells_moved decides.
eco-cells: $(ECO)/synth/odc.v $(NETLIST)
	@python3 scripts/eco_cells.py $(NETLIST) $(ECO)/synth/odc.v $(ECO_CELL_BUDGET)

# Bench of the ECO revision, built and run as signoff runs it
ECO_TB_BUILD := $(ECO)/tb_build
ECO_VERILATOR := $(ECO_TB_BUILD)/Veco_tb

$(ECO_VERILATOR): $(ECO)/sources.done
	@mkdir -p $(ECO_TB_BUILD)
	@echo "eco: building the bench with Verilator"
	@verilator --binary --timing -Wno-fatal --top-module odc_tb --build-jobs $(TB_THREADS) \
		-Mdir $(ECO_TB_BUILD) -o Veco_tb $(ECO_TB) $(TB_CELLS) > $(ECO_TB_BUILD)/build.log 2>&1 \
		|| { grep -A4 '%Error' $(ECO_TB_BUILD)/build.log | head -40; exit 1; }

eco_run = echo "eco: run $(1): $(TB_ARGS_$(1)) $(TB_PERIOD)"; \
	timeout 600 $(ECO_VERILATOR) $(TB_ARGS_$(1)) $(TB_PERIOD) 2>&1 | tee $(ECO_TB_BUILD)/$(1).log \
		| grep --line-buffered -E '^(PHASE|FIGURE|ERROR)'; \
	$(call tb_verdict,$(ECO_TB_BUILD)/$(1).log,$(1),$(ECO_TB_BUILD)/failed)

eco-tb: $(ECO_VERILATOR)
	@rm -f $(ECO_TB_BUILD)/failed
	@$(foreach run,$(ECO_RUNS),$(call eco_run,$(run));)
	@if [ -s $(ECO_TB_BUILD)/failed ]; then echo "eco: failed runs: $$(tr '\n' ' ' < $(ECO_TB_BUILD)/failed)"; exit 1; fi
	@echo "eco: all $(words $(ECO_RUNS)) runs passed"

# Sign-off of the ECO revision's sources, bench and coverage
eco-function: $(ECO)/sources.done
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage --out $(ECO)/function

eco-mutants: $(ECO)/sources.done
	signoff run $(ECO_CONFIG) -j $(THREADS) --only mutants --seed 2 --out $(ECO)/mutants-seed2
