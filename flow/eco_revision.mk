# Stale-forward ECO revision on the base revision's routed database

# The patched RTL and its synthesis come from eco/eco.mk (ECO, ECO_RTL)
ECO_SYNTH_DIR := $(ECO)/synth
ECO_WORK := build/eco_layout
ECO_CHECK := build/eco_owncheck

# Views of the cells and macros that the RTL instantiates by name
INSTANCE_LIBS := $(filter %_RVT_SS_nldm_220123.lib %INVBUF_RVT_SS_nldm_220122.lib.gz %AO_RVT_SS_nldm_211120.lib.gz %fakeram_256x64.lib,$(KIT_LIBS))

eco_revision_inputs := flow/eco_revision.tcl flow/settings/eco.tcl scripts/eco_changed_registers.py scripts/eco_cones.py \
	flow/settings/scan.tcl $(route_stage_inputs)

$(ECO_CELLS_ROUTE)/10_eco.odb: private THREADS := 4

.PHONY: eco-layout eco-cells eco-registers eco-equiv eco-scan-shift

$(ECO_CELLS_ROUTE)/stamps/%.sha: FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(KIT_LIBS) $(FAST_LIBS) $(KIT_LEFS)" $($*_inputs)

# Registers whose next state differs between the base and the changed RTL
eco-registers: $(ECO_WORK)/registers/changed_registers.txt
$(ECO_WORK)/registers/changed_registers.txt: scripts/eco_changed_registers.py $(RTL) $(ECO)/sources.done
	@echo "eco: registers changed by the RTL patch"
	@mkdir -p $(ECO_WORK)
	@python3 scripts/eco_changed_registers.py --base $(RTL) --eco $(ECO_RTL) --lib $(INSTANCE_LIBS) \
		--out $(ECO_WORK)/registers > $(ECO_WORK)/changed_registers.log 2>&1 || { tail -20 $(ECO_WORK)/changed_registers.log; exit 1; }
	@grep '^changed_registers:' $(ECO_WORK)/changed_registers.log

# Their fan-in cones in the new netlist, as a patch on the base layout's nets
$(ECO_WORK)/patch.tcl: scripts/eco_cones.py $(ECO_WORK)/registers/changed_registers.txt $(ROUTE)/10_eco.odb \
		$(FLOW)/synth/registers.tsv $(ECO_SYNTH_DIR)/odc.v
	@echo "eco: fan-in cones of the changed registers"
	@python3 scripts/eco_cones.py --changed $(ECO_WORK)/registers/changed_registers.txt \
		--layout-netlist $(ROUTE)/10_eco.v --base-registers $(FLOW)/synth/registers.tsv \
		--eco-netlist $(ECO_SYNTH_DIR)/odc.v --eco-registers $(ECO_SYNTH_DIR)/registers.tsv \
		--lib $(KIT_LIBS) --out $@

# The revision's layout: the change in metal alone on the spare cell pool, or with
# ECO_STAGE=cells as new cells, repaired, on a copy of the base layout
eco-layout: $(if $(filter cells,$(ECO_STAGE)),eco-cells,eco-metal eco-metal-equiv)
eco-cells: $(ECO_CELLS_ROUTE)/10_eco.gds $(ECO_CELLS_ROUTE)/final.def $(ECO_CELLS_ROUTE)/final.gds $(ECO_WORK)/equiv/pass
$(ECO_CELLS_ROUTE)/10_eco.odb: $(ECO_CELLS_ROUTE)/stamps/eco_revision.sha $(ROUTE)/10_eco.odb $(ECO_WORK)/patch.tcl
	@echo "eco: patch and routing on $(ROUTE)/10_eco.odb"
	@mkdir -p $(ECO_CELLS_ROUTE)/logs $(ECO_CELLS_ROUTE)/reports
	@ECO_PATCH=$(ECO_WORK)/patch.tcl SCAN_REPORT=$(SCAN_REPORT) ECO_SCAN_REPORT=$(ECO_CELLS_ROUTE)/scan.rpt \
		$(call route,flow/eco_revision.tcl,$(ROUTE)/10_eco.odb,$@,$(ECO_CELLS_ROUTE)/logs/10_eco.log)
	@grep '^Eco:' $(ECO_CELLS_ROUTE)/logs/10_eco.log

# GDS as for the base layout
$(ECO_CELLS_ROUTE)/klayout.lyt: $(ROUTE)/klayout.lyt
	@mkdir -p $(ECO_CELLS_ROUTE)
	cp $< $@

$(ECO_CELLS_ROUTE)/%.gds: $(ECO_CELLS_ROUTE)/%.odb $(ECO_CELLS_ROUTE)/klayout.lyt
	@echo "eco: GDS of $*"
	@rm -f $@
	@cd $(ECO_CELLS_ROUTE) && GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=odc \
		-rd in_def=$*.def -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$*.gds \
		-rd tech_file=klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > logs/$*_gds.log 2>&1 || { tail -20 logs/$*_gds.log; exit 1; }
	@if grep -i 'warn\|error' $(ECO_CELLS_ROUTE)/logs/$*_gds.log | grep -v -e 'DEF UNITS does not match reader DBU' -e 'Matches GDS_ALLOW_EMPTY'; then \
		echo "eco: the GDS merge warned"; rm -f $@; exit 1; fi

# The sign-off configuration of the revision reads the layout as final.def and final.gds
$(ECO_CELLS_ROUTE)/final.%: $(ECO_CELLS_ROUTE)/10_eco.%
	ln -f $< $@

# Equivalence of the patched netlist with the changed RTL
eco-equiv: $(ECO_WORK)/equiv/pass
$(ECO_WORK)/equiv/pass: $(ECO_CELLS_ROUTE)/10_eco.odb
	@echo "eco: equivalence of the patched netlist with the changed RTL"
	@rm -f $@
	@$(call prove,$(ECO_WORK)/equiv,$(ECO_CELLS_ROUTE)/10_eco.v,$(ECO_SYNTH_DIR)/stages,$(ECO_RTL))
	@touch $@

# Chain lengths and netlist of the revision: the cell stage reports its lengthened
# chains, and the metal stage keeps the base chains
ECO_SCAN_REPORT := $(if $(filter cells,$(ECO_STAGE)),$(ECO_CELLS_ROUTE)/scan.rpt,$(SCAN_REPORT))
ECO_NETLIST := $(if $(filter cells,$(ECO_STAGE)),$(ECO_SYNTH_DIR)/odc.v,$(ECO)/spare_synth/odc.v)

# Scan shift through the patched chains
eco-scan-shift: $(ECO_ROUTE)/10_eco.odb
	@$(MAKE) --no-print-directory scan-shift FINAL_DB=$(ECO_ROUTE)/10_eco.odb FINAL_NETLIST=$(ECO_ROUTE)/10_eco.v \
		SCAN_REPORT=$(ECO_SCAN_REPORT) OWNCHECK=$(ECO_CHECK)

# Own checks and the whole sign-off run of the revision, by the base revision's rules on
# the revision's layout, netlists and bench
ECO_CHECK_VARS := OWNCHECK=$(ECO_CHECK) FINAL_DB=$(ECO_ROUTE)/10_eco.odb FINAL_NETLIST=$(ECO_ROUTE)/10_eco.v \
	SCAN_REPORT=$(ECO_SCAN_REPORT) POWER_DEF=$(ECO_ROUTE)/10_eco.def SYNTH_NETLIST=$(ECO_NETLIST) \
	BENCH_SOURCES="$(ECO)/tb/odc_model.sv $(ECO)/tb/odc_tb.sv" BENCH_RUNS="$(BENCH_RUNS) stale" \
	SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=build/signoff/odc_eco

.PHONY: eco-four-state eco-netlist-bench eco-power-check eco-clock-checks eco-table-placement eco-r-stage eco-final-cells eco-signoff-run

eco-four-state eco-netlist-bench eco-power-check eco-table-placement eco-r-stage eco-final-cells eco-signoff-run: $(ECO)/sources.done
	@$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_CHECK_VARS)

eco-clock-checks: $(ECO_ROUTE)/10_eco.odb
	@$(call clock_checks,$(ECO_ROUTE))
