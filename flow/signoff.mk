# Sign-off of the final layout

OWNCHECK := build/owncheck
SIGNOFF_OUT := build/signoff/odc
FINAL_DB := $(ROUTE)/10_eco.odb
FINAL_NETLIST := $(ROUTE)/10_eco.v
SCAN_REPORT := $(FLOW)/logs/5_place.log
SIM_TIMEOUT := 1200
SIGNOFF_CORES := 8

# The kit ships simulation models of its RVT cells alone, so the simulation copy of a netlist
# takes each LVT and SLVT cell as the RVT cell of the same function, and leaves out the fill
# and tap cells. The SRAM is the project's model, because the kit's ORs each write.
SIM_MODELS := $(sort $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) models/fakeram_256x64.sv
sim_netlist = sed -E -e '/^ *(FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$/d' \
	-e 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(1) > $(2) \
	&& ! grep -q '^ *[A-Za-z0-9]*_ASAP7_75t_[LS]' $(2) \
	|| { echo "$(3): cannot make the simulation copy of $(1)"; exit 1; }

# Parts of make signoff: the layout stages first, then every check
SIGNOFF_BUILD := place eco eco-layout
SIGNOFF_CHECKS := check cells equiv handoff handoff-check clock-checks layout-image signoff-run netlist-bench \
	scan-shift four-state table-placement r-stage power-check final-cells spare-check \
	eco-signoff-run eco-netlist-bench eco-scan-shift eco-four-state eco-table-placement eco-r-stage eco-power-check \
	eco-clock-checks eco-final-cells eco-spare-check

.PHONY: signoff signoff-run handoff-check scan-shift four-state table-placement r-stage final-cells

# Run every part to its end, so that one failure does not hide another. Once a layout
# stage fails no check runs, because it would judge an older layout.
signoff:
	@passed=0; failed=0; failures=""; built=yes; \
	for part in $(SIGNOFF_BUILD) $(SIGNOFF_CHECKS); do \
		if [ $$built = no ]; then \
			echo "signoff: $$part not run, since the layout did not build"; \
		else \
			echo "signoff: make $$part"; \
			start=$$(date +%s); \
			if $(MAKE) --no-print-directory $$part; then \
				passed=$$((passed + 1)); \
				echo "signoff: $$part passed in $$(( $$(date +%s) - start )) s"; \
				continue; \
			fi; \
			echo "signoff: $$part FAILED after $$(( $$(date +%s) - start )) s"; \
			case " $(SIGNOFF_BUILD) " in *" $$part "*) built=no;; esac; \
		fi; \
		failed=$$((failed + 1)); \
		failures="$$failures $$part"; \
	done; \
	if [ $$failed != 0 ]; then echo "signoff: failed parts:$$failures"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed = 0

# Whole run of the sign-off command. Only SIGNOFF PASS passes here, since an open
# item on the pending list is still a miss.
signoff-run:
	@mkdir -p $(OWNCHECK)
	@rm -f $(OWNCHECK)/signoff_run.status
	@echo "signoff: signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)"
	@{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT); echo $$? > $(OWNCHECK)/signoff_run.status; } 2>&1 \
		| tee $(OWNCHECK)/signoff_run.log
	@status=$$(cat $(OWNCHECK)/signoff_run.status); verdict=$$(tail -n 1 $(OWNCHECK)/signoff_run.log); \
		case "$$status $$verdict" in \
			"0 SIGNOFF PASS"*) ;; \
			*) echo "signoff: the whole run did not pass, exit status $$status"; exit 1;; \
		esac

# Pins of each revision's hand-off views, and the same check on copies of the base views
# with one pin renamed or one view emptied, each of which it must fail
HANDOFF_CHECK := $(OWNCHECK)/handoff
handoff-check: $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_views,$(revision)))
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@python3 scripts/check_views.py --source flow/pin_order.txt --rename-test $(HANDOFF_CHECK) \
		$(addsuffix /handoff,$(HANDOFF_REVISIONS))

# Shift a pattern through every scan chain of the final netlist, with the lengths and
# inversions traced on the final database and held to the stitching's report
scan-shift:
	@rm -rf $(OWNCHECK)/scan && mkdir -p $(OWNCHECK)/scan
	@echo "scan_shift: tracing the chains of $(FINAL_DB)"
	@test -f $(FINAL_DB) || { echo "scan_shift: FAIL, no database $(FINAL_DB)"; exit 1; }
	@( SCAN_REPORT=$(SCAN_REPORT) SCAN_ARGUMENTS=$(OWNCHECK)/scan/chains.args \
		$(call route_check,scripts/scan_shift.tcl,$(FINAL_DB),$(OWNCHECK)/scan/trace.log) ) \
		|| { grep '^Error' $(OWNCHECK)/scan/trace.log; echo "scan_shift: FAIL, see $(OWNCHECK)/scan/trace.log"; exit 1; }
	@echo "scan_shift: shifting every chain of $(FINAL_NETLIST)"
	@$(call sim_netlist,$(FINAL_NETLIST),$(OWNCHECK)/scan/odc.v,scan_shift)
	@printf '%s\n' $(SIM_MODELS) $(OWNCHECK)/scan/odc.v tests/scan/scan_shift_tb.sv > $(OWNCHECK)/scan/files.f
	@timeout $(SIM_TIMEOUT) $(call simulate_netlist,$(OWNCHECK)/scan/files.f,scan_shift_tb,$$(cat $(OWNCHECK)/scan/chains.args),$(OWNCHECK)/scan/shift.log); \
		status=$$?; grep -E '^(scan_shift|ERROR)' $(OWNCHECK)/scan/shift.log; \
		if [ $$status != 0 ] || grep -q 'BENCH FAIL' $(OWNCHECK)/scan/shift.log || ! grep -qx 'BENCH PASS' $(OWNCHECK)/scan/shift.log; then \
			echo "scan_shift: FAIL, simulator status $$status, see $(OWNCHECK)/scan/shift.log"; exit 1; fi
	@echo "scan_shift: PASS"

# Reset the final netlist from unknown states and watch its control outputs
four-state:
	@rm -rf $(OWNCHECK)/four_state && mkdir -p $(OWNCHECK)/four_state
	@echo "four_state: both resets and a few lookups on $(FINAL_NETLIST)"
	@test -f $(FINAL_NETLIST) || { echo "four_state: FAIL, no netlist $(FINAL_NETLIST)"; exit 1; }
	@$(call sim_netlist,$(FINAL_NETLIST),$(OWNCHECK)/four_state/odc.v,four_state)
	@printf '%s\n' $(SIM_MODELS) $(OWNCHECK)/four_state/odc.v tests/four_state/four_state_tb.sv > $(OWNCHECK)/four_state/files.f
	@timeout $(SIM_TIMEOUT) $(call simulate_netlist,$(OWNCHECK)/four_state/files.f,four_state_tb,,$(OWNCHECK)/four_state/sim.log); \
		scripts/four_state.sh $(OWNCHECK)/four_state/sim.log $$?

# Density of the in-flight table and its invalidation paths, at the slow corner
table-placement:
	@rm -rf $(OWNCHECK)/table && mkdir -p $(OWNCHECK)/table
	@echo "table_placement: in-flight table of $(FINAL_DB)"
	@test -f $(FINAL_DB) || { echo "table_placement: FAIL, no database $(FINAL_DB)"; exit 1; }
	@( CHECK_CORNER=slow CHECK_SDC=$(FUNC_SDC) CHECK_LOG=$(OWNCHECK)/table/table.log \
		$(call route_check,scripts/table_placement.tcl,$(FINAL_DB),$(OWNCHECK)/table/table.log) ) \
		|| { grep '^Error' $(OWNCHECK)/table/table.log; echo "table_placement: FAIL, see $(OWNCHECK)/table/table.log"; exit 1; }
	@echo "table_placement: PASS"

# Setup slack of the R stage, from the macro outputs into the ways' flag registers, against
# the reserve that the specification keeps for the epoch compare, at the slow corner
r-stage:
	@rm -rf $(OWNCHECK)/r_stage && mkdir -p $(OWNCHECK)/r_stage
	@echo "r_stage: R stage of $(FINAL_DB)"
	@test -f $(FINAL_DB) || { echo "r_stage: FAIL, no database $(FINAL_DB)"; exit 1; }
	@( CHECK_CORNER=slow CHECK_SDC=$(FUNC_SDC) CHECK_LOG=$(OWNCHECK)/r_stage/r_stage.log \
		$(call route_check,scripts/r_stage_report.tcl,$(FINAL_DB),$(OWNCHECK)/r_stage/r_stage.log) ) \
		|| { grep '^Error' $(OWNCHECK)/r_stage/r_stage.log; echo "r_stage: FAIL, see $(OWNCHECK)/r_stage/r_stage.log"; exit 1; }
	@grep -q '^check: r_stage pass' $(OWNCHECK)/r_stage/r_stage.log || { echo "r_stage: FAIL, no verdict"; exit 1; }
	@echo "r_stage: PASS"

# Cell count and SLVT share of the final netlist
final-cells:
	@python3 scripts/cell_mix.py $(FINAL_NETLIST)

# Every bench run on the synthesized and the final netlists in the four-state simulator,
# beside the sign-off command's two-state gate simulation
BENCH_RUNS := workload hops fills invalidate faults credits full ring resets random1 random2
BENCH_SOURCES := tb/odc_model.sv tb/odc_tb.sv
SYNTH_NETLIST := $(FLOW)/synth/odc.v
NETLIST_BENCH := $(OWNCHECK)/netlist_bench

# $(call netlist_run,NETLIST_NAME,RUN)
netlist_run = log=$(NETLIST_BENCH)/$(1).$(2).log; \
	timeout $(SIM_TIMEOUT) $(call simulate_netlist,$(NETLIST_BENCH)/$(1).f,odc_tb,$(TB_ARGS_$(2)) $(TB_PERIOD),$$log); \
	status=$$?; \
	if [ $$status = 0 ] && ! grep -q 'BENCH FAIL' $$log && grep -qx 'BENCH PASS' $$log; then \
		echo "netlist_bench: $(1) $(2) passed"; \
	else \
		echo "netlist_bench: $(1) $(2) FAILED, status $$status, see $$log"; failed=$$((failed + 1)); \
	fi;

netlist-bench:
	@rm -rf $(NETLIST_BENCH) && mkdir -p $(NETLIST_BENCH)
	@test -f $(SYNTH_NETLIST) || { echo "netlist_bench: FAIL, no netlist $(SYNTH_NETLIST)"; exit 1; }
	@test -f $(FINAL_NETLIST) || { echo "netlist_bench: FAIL, no netlist $(FINAL_NETLIST)"; exit 1; }
	@$(call sim_netlist,$(SYNTH_NETLIST),$(NETLIST_BENCH)/synth.v,netlist_bench)
	@$(call sim_netlist,$(FINAL_NETLIST),$(NETLIST_BENCH)/final.v,netlist_bench)
	@printf '%s\n' $(SIM_MODELS) $(NETLIST_BENCH)/synth.v $(BENCH_SOURCES) > $(NETLIST_BENCH)/synth.f
	@printf '%s\n' $(SIM_MODELS) $(NETLIST_BENCH)/final.v $(BENCH_SOURCES) > $(NETLIST_BENCH)/final.f
	@failed=0; \
	$(foreach netlist,synth final,$(foreach run,$(BENCH_RUNS),$(call netlist_run,$(netlist),$(run)))) \
	if [ $$failed = 0 ]; then echo "netlist_bench: PASS"; else echo "netlist_bench: FAIL, $$failed runs"; exit 1; fi

# Power of the final layout on the workload's activity, and the static drop on each rail at
# the typical corner, beside the sign-off command's power and ir checks
POWER_CHECK := $(OWNCHECK)/power
POWER_DEF := $(ROUTE)/10_eco.def
POWER_SAIF_SCOPE := odc_tb/dut
POWER_SUPPLY_V := 0.7
POWER_IR_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/odc.limits.toml)
POWER_MACRO_MW := $(shell sed -n 's/^macro_mw\.fakeram_256x64 *= *//p' signoff/odc.limits.toml)
POWER_ENV = POWER_OUT=$(POWER_CHECK) POWER_DEF=$(POWER_DEF) POWER_SDC=$(FUNC_SDC) POWER_LIBS="$(TYPICAL_LIBS) $(SRAM_LIBS)" \
	POWER_SAIF=$(POWER_CHECK)/workload.saif POWER_SAIF_SCOPE=$(POWER_SAIF_SCOPE) POWER_RCX_RULES=$(KIT)/rcx_patterns.rules \
	POWER_SUPPLY_V=$(POWER_SUPPLY_V) POWER_MACRO_MW=$(POWER_MACRO_MW) POWER_IR_LIMIT_PCT=$(POWER_IR_LIMIT_PCT) \
	POWER_THREADS=$(THREADS)

.PHONY: power-check
power-check: private THREADS := 4
power-check:
	@rm -rf $(POWER_CHECK) && mkdir -p $(POWER_CHECK)
	@test -n "$(POWER_IR_LIMIT_PCT)" && test -n "$(POWER_MACRO_MW)" \
		|| { echo "power_check: FAIL, no drop limit or SRAM power in signoff/odc.limits.toml"; exit 1; }
	@test -f $(FINAL_NETLIST) || { echo "power_check: FAIL, no netlist $(FINAL_NETLIST)"; exit 1; }
	@test -f $(POWER_DEF) || { echo "power_check: FAIL, no layout $(POWER_DEF)"; exit 1; }
	@echo "power_check: workload on $(FINAL_NETLIST)"
	@$(call sim_netlist,$(FINAL_NETLIST),$(POWER_CHECK)/odc.v,power_check)
	@printf '%s\n' $(SIM_MODELS) $(POWER_CHECK)/odc.v $(BENCH_SOURCES) > $(POWER_CHECK)/files.f
	@timeout $(SIM_TIMEOUT) $(call simulate_activity,$(POWER_CHECK)/files.f,odc_tb,$(TB_ARGS_workload) $(TB_PERIOD),$(subst /,.,$(POWER_SAIF_SCOPE)),$(POWER_CHECK)/workload.saif,$(POWER_CHECK)/workload.log); \
		status=$$?; grep -E '^(SUMMARY|BENCH)' $(POWER_CHECK)/workload.log; \
		if [ $$status != 0 ] || grep -q 'BENCH FAIL' $(POWER_CHECK)/workload.log || ! grep -qx 'BENCH PASS' $(POWER_CHECK)/workload.log \
			|| ! test -s $(POWER_CHECK)/workload.saif; then \
			echo "power_check: FAIL, the workload did not pass or wrote no activity, status $$status"; exit 1; fi
	@echo "power_check: power of $(POWER_DEF) at the typical corner"
	@$(POWER_ENV) POWER_STEP=power timeout 3600 openroad -exit -no_init -no_splash -threads $(THREADS) \
		scripts/power_check.tcl > $(POWER_CHECK)/power.log 2>&1; \
		status=$$?; grep '^power_check:' $(POWER_CHECK)/power.log; \
		if [ $$status != 0 ] || ! grep -q '^power_check: power written' $(POWER_CHECK)/power.log; then \
			grep -E '^(\[ERROR|Error)' $(POWER_CHECK)/power.log | head -5; \
			echo "power_check: FAIL, status $$status, see $(POWER_CHECK)/power.log"; exit 1; fi
	@echo "power_check: static drop of $(POWER_DEF), fed at the M9 pins"
	@$(POWER_ENV) POWER_STEP=ir timeout 3600 openroad -exit -no_init -no_splash -threads $(THREADS) \
		scripts/power_check.tcl > $(POWER_CHECK)/ir.log 2>&1; \
		status=$$?; grep '^power_check:' $(POWER_CHECK)/ir.log; \
		if [ $$status != 0 ] || ! grep -qx 'power_check: done' $(POWER_CHECK)/ir.log; then \
			grep -E '^(\[ERROR|Error)' $(POWER_CHECK)/ir.log | head -5; \
			echo "power_check: FAIL, status $$status, see $(POWER_CHECK)/ir.log"; exit 1; fi
	@if grep -E 'PSM-007[123]\]' $(POWER_CHECK)/ir.log; then \
		echo "power_check: FAIL, the solver found no node under the M9 pins and placed sources of its own"; exit 1; fi
	@echo "power_check: PASS"
