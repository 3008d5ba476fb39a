# Stale-forward ECO revision in metal alone, on the base layout's spare cell pool

ECO_SPARE_SYNTH := $(ECO)/spare_synth
ECO_METAL_WORK := build/eco_metal_layout
ECO_METAL := $(ECO_METAL_ROUTE)
SPARE_PLAN := flow/spare_plan.tsv

# Synthesis of the changed RTL may use only the pool's kinds, and the flops and tie cells
# that synthesis needs, which the layout turns into scan flops
SPARE_SYNTH_KINDS := DFFHQNx1 DFFHQNx2 DFFHQNx3 TIEHIx1 TIELOx1
SPARE_SYNTH_LIBS := $(filter %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz %SEQ_LVT_SS_nldm_220123.lib,$(KIT_LIBS)) \
	$(filter %_SLVT_SS_nldm_211120.lib.gz %_SLVT_SS_nldm_220122.lib.gz %SEQ_SLVT_SS_nldm_220123.lib,$(KIT_LIBS))

eco_metal_inputs := flow/eco_spares.tcl flow/settings/eco_spares.tcl flow/settings/eco.tcl flow/settings/scan.tcl \
	$(route_stage_inputs)

$(ECO_METAL)/10_eco.odb: private THREADS := 4

.PHONY: eco-metal eco-spare-synth eco-metal-equiv

$(ECO_METAL)/stamps/%.sha: FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(KIT_LIBS) $(FAST_LIBS) $(KIT_LEFS)" $($*_inputs)

# Changed RTL in the spare kinds
eco-spare-synth: $(ECO_SPARE_SYNTH)/odc.v
$(ECO_SPARE_SYNTH)/odc.v: $(ECO)/sources.done $(SPARE_PLAN) scripts/spare_dont_use.py $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	@echo "eco: synthesis of the patched RTL in the spare kinds"
	@rm -rf $(ECO_SPARE_SYNTH) && mkdir -p $(ECO_SPARE_SYNTH)
	@python3 scripts/spare_dont_use.py --plan $(SPARE_PLAN) $(addprefix --keep ,$(SPARE_SYNTH_KINDS)) \
		$(SPARE_SYNTH_LIBS) > $(ECO_SPARE_SYNTH)/dont_use.txt
	@export SYNTH_DONT_USE="$$(cat $(ECO_SPARE_SYNTH)/dont_use.txt) SDF* ICG* *_ASAP7_75t_R"; \
		$(call synthesize,$(ECO_SPARE_SYNTH),$(FUNC_SDC),$(ECO_RTL))

# Fan-in cones of the changed registers in that netlist, on the base layout's nets
$(ECO_METAL_WORK)/patch.tcl: scripts/eco_cones.py $(ECO_WORK)/registers/changed_registers.txt $(ROUTE)/10_eco.odb \
		$(FLOW)/synth/registers.tsv $(ECO_SPARE_SYNTH)/odc.v
	@echo "eco: fan-in cones of the changed registers, in the spare kinds"
	@mkdir -p $(ECO_METAL_WORK)
	@python3 scripts/eco_cones.py --changed $(ECO_WORK)/registers/changed_registers.txt \
		--layout-netlist $(ROUTE)/10_eco.v --base-registers $(FLOW)/synth/registers.tsv \
		--eco-netlist $(ECO_SPARE_SYNTH)/odc.v --eco-registers $(ECO_SPARE_SYNTH)/registers.tsv \
		--lib $(KIT_LIBS) --out $@

# Binding to spares and routing on a copy of the base layout
eco-metal: $(ECO_METAL)/10_eco.gds $(ECO_METAL)/final.def $(ECO_METAL)/final.gds
$(ECO_METAL)/10_eco.odb: $(ECO_METAL)/stamps/eco_metal.sha $(ROUTE)/10_eco.odb $(ECO_METAL_WORK)/patch.tcl
	@echo "eco: patch bound to spares and routed on $(ROUTE)/10_eco.odb"
	@mkdir -p $(ECO_METAL)/logs $(ECO_METAL)/reports
	@ECO_PATCH=$(ECO_METAL_WORK)/patch.tcl \
		$(call route,flow/eco_spares.tcl,$(ROUTE)/10_eco.odb,$@,$(ECO_METAL)/logs/10_eco.log)
	@grep '^Eco:' $(ECO_METAL)/logs/10_eco.log | grep -v ' takes '

$(ECO_METAL)/klayout.lyt: $(ROUTE)/klayout.lyt
	@mkdir -p $(ECO_METAL)
	cp $< $@

$(ECO_METAL)/%.gds: $(ECO_METAL)/%.odb $(ECO_METAL)/klayout.lyt
	@echo "eco: GDS of $*"
	@$(call stream_gds,$(ECO_METAL)/$*.def,$@,$(ECO_METAL)/logs/$*_gds.log)

$(ECO_METAL)/final.%: $(ECO_METAL)/10_eco.%
	ln -f $< $@

# Equivalence of the rewired netlist with the changed RTL, in two steps: the synthesis in
# the spare kinds against the changed RTL, and the layout against that synthesis, with each
# spare flop that took a new register known by the register's name. Proved in one step, the
# layout against the RTL ended with no answer (runs eco-metal-6 and -7).
eco-metal-equiv: $(ECO_METAL_WORK)/equiv/pass
$(ECO_METAL_WORK)/equiv/synthesis.pass: $(ECO_SPARE_SYNTH)/odc.v
	@echo "eco: equivalence of the synthesis in the spare kinds with the changed RTL"
	@rm -f $@
	@$(call prove,$(ECO_METAL_WORK)/equiv/synthesis,$(ECO_SPARE_SYNTH)/odc.v,$(ECO_SPARE_SYNTH)/stages,$(ECO_RTL))
	@touch $@
$(ECO_METAL_WORK)/equiv/pass: $(ECO_METAL)/10_eco.odb $(ECO_METAL_WORK)/equiv/synthesis.pass
	@echo "eco: equivalence of the rewired netlist with the synthesis in the spare kinds"
	@rm -f $@
	@$(call prove_netlists,$(ECO_METAL_WORK)/equiv/layout,$(ECO_SPARE_SYNTH)/odc.v,$(ECO_METAL)/10_eco.v,$(ECO_METAL)/10_eco_registers.txt)
	@touch $@

# The equivalence of a layout with spare flops, on the small netlists of tests/cases/equiv:
# a good map passes, and a wrong gate and each bad map end with their messages
EQUIV_MAP_CASES := tests/cases/equiv
.PHONY: equiv-map-tests
equiv-map-tests:
	@rm -rf $(OWNCHECK)/equiv_map && mkdir -p $(OWNCHECK)/equiv_map
	@test -s $(EQUIV_MAP_CASES)/cases.txt || { echo "equiv_map_tests: FAIL, no $(EQUIV_MAP_CASES)/cases.txt"; exit 1; }
	@passed=0; failed=0; \
	while read -r name candidate map expected message; do \
		case "$$name" in ''|'#'*) continue;; esac; \
		log=$(OWNCHECK)/equiv_map/$$name.log; \
		$(call prove_netlists,$(OWNCHECK)/equiv_map/$$name,$(EQUIV_MAP_CASES)/golden.v,$(EQUIV_MAP_CASES)/$$candidate,$(EQUIV_MAP_CASES)/$$map) \
			< /dev/null > $$log 2>&1; \
		status=$$?; \
		if [ $$status = $$expected ] && grep -qF "$$message" $$log; then \
			passed=$$((passed + 1)); echo "equiv_map_tests: $$name ended with $$status as expected"; \
		else \
			failed=$$((failed + 1)); echo "equiv_map_tests: $$name FAILED, status $$status, see $$log"; \
		fi; \
	done < $(EQUIV_MAP_CASES)/cases.txt; \
	if [ $$failed != 0 ] || [ $$passed = 0 ]; then echo "equiv_map_tests: FAIL, $$failed of $$((passed + failed)) cases"; exit 1; fi; \
	echo "equiv_map_tests: PASS, $$passed cases"
