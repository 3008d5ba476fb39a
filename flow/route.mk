# Layout flow from the clock tree to the final layout

ROUTE := build/route

# Kit views at the fast and typical corners, beside the slow ones of the flow
SRAM_LIBS := $(filter %fakeram_256x64.lib,$(KIT_LIBS))
export FAST_LIBS := $(subst _SS_,_FF_,$(filter-out $(SRAM_LIBS),$(KIT_LIBS)))
export TYPICAL_LIBS := $(subst _SS_,_TT_,$(filter-out $(SRAM_LIBS),$(KIT_LIBS)))
KIT_GDS := $(foreach vt,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Stage inputs, by content
route_stage_inputs := flow/load.tcl flow/checks.tcl flow/reserve.tcl flow/settings/kit.tcl flow/settings/route.tcl $(FUNC_SDC)
cts_inputs := flow/cts.tcl flow/clock_tree.tcl flow/settings/cts.tcl $(route_stage_inputs)
groute_inputs := flow/global_route.tcl flow/clock_tree.tcl flow/settings/cts.tcl $(route_stage_inputs)
droute_inputs := flow/route.tcl $(route_stage_inputs)
finish_inputs := flow/finish.tcl $(route_stage_inputs)
eco_inputs := flow/eco.tcl flow/clock_tree.tcl flow/settings/cts.tcl $(route_stage_inputs)
handoff_inputs := flow/handoff.tcl flow/settings/kit.tcl flow/settings/route.tcl $(FUNC_SDC) $(SHIFT_SDC)
gds_inputs := $(KIT)/KLayout/asap7.lyt $(KIT_GDS)
clock_check_inputs := scripts/clock_latency.tcl scripts/clock_slew.tcl scripts/port_skew.tcl scripts/sram_clock_slew.tcl \
	scripts/check_load.tcl flow/settings/kit.tcl flow/settings/cts.tcl $(FUNC_SDC) $(SHIFT_SDC)

# Each run takes four threads, since other runs share the machine. The setting is private,
# so that the placement stages that these depend on keep their own.
ROUTE_STAGES := $(foreach stage,6_cts 7_groute 8_route 9_final 10_eco,$(ROUTE)/$(stage).odb) $(ROUTE)/checks/clock.ok
$(ROUTE_STAGES): private THREADS := 4

.PHONY: cts groute route finish eco handoff handoff-eco clock-checks layout-image

$(ROUTE)/stamps/%.sha: FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(KIT_LIBS) $(FAST_LIBS) $(KIT_LEFS)" $($*_inputs)

# Start from a copy of the placed database
$(ROUTE)/5_placed.odb: $(FLOW)/5_placed.odb
	@mkdir -p $(ROUTE)/logs $(ROUTE)/reports
	cp $< $@

# Clock tree and repair after it
cts: $(ROUTE)/6_cts.odb
$(ROUTE)/6_cts.odb: $(ROUTE)/stamps/cts.sha $(ROUTE)/5_placed.odb
	@echo "route: clock tree, repair and detailed placement"
	@$(call route,flow/cts.tcl,$(ROUTE)/5_placed.odb,$@,$(ROUTE)/logs/6_cts.log)
	@grep '^Clock:' $(ROUTE)/logs/6_cts.log
	@cat $(ROUTE)/reports/cts_wns.rpt $(ROUTE)/reports/cts_tns.rpt $(ROUTE)/reports/cts_hold.rpt

# Global routing and repair on its wires
groute: $(ROUTE)/7_groute.odb
$(ROUTE)/7_groute.odb: $(ROUTE)/stamps/groute.sha $(ROUTE)/6_cts.odb
	@echo "route: global routing"
	@$(call route,flow/global_route.tcl,$(ROUTE)/6_cts.odb,$@,$(ROUTE)/logs/7_groute.log)
	@grep '^Route:' $(ROUTE)/logs/7_groute.log

# Detailed routing
route: $(ROUTE)/8_route.odb
$(ROUTE)/8_route.odb: $(ROUTE)/stamps/droute.sha $(ROUTE)/7_groute.odb
	@echo "route: detailed routing"
	@$(call route,flow/route.tcl,$(ROUTE)/7_groute.odb,$@,$(ROUTE)/logs/8_route.log)
	@grep '^Route:' $(ROUTE)/logs/8_route.log

# Fill and final checks
finish: $(ROUTE)/9_final.gds
$(ROUTE)/9_final.odb: $(ROUTE)/stamps/finish.sha $(ROUTE)/8_route.odb
	@echo "route: fill and final checks"
	@$(call route,flow/finish.tcl,$(ROUTE)/8_route.odb,$@,$(ROUTE)/logs/9_final.log)
	@grep '^Final:' $(ROUTE)/logs/9_final.log

# Last repairs on the routed database
eco: $(ROUTE)/10_eco.gds
$(ROUTE)/10_eco.odb: $(ROUTE)/stamps/eco.sha $(ROUTE)/9_final.odb
	@echo "route: repairs on the routed database"
	@$(call route,flow/eco.tcl,$(ROUTE)/9_final.odb,$@,$(ROUTE)/logs/10_eco.log)
	@grep '^Eco:' $(ROUTE)/logs/10_eco.log

# GDS merged from the DEF and the kit's cells, with the technology file's LEF paths made
# absolute, since a path that does not resolve loses the vias with only a warning. The
# SRAM has no layout of its own, so its cell stays empty.
$(ROUTE)/klayout.lyt: $(ROUTE)/stamps/gds.sha
	@mkdir -p $(ROUTE)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS),<lef-files>$(lef)</lef-files>)|' $(KIT)/KLayout/asap7.lyt > $@

# $(call stream_gds,DEF,GDS,LOG)
stream_gds = rm -f $(2); GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=odc \
	-rd in_def=$(abspath $(1)) -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(abspath $(2)) \
	-rd tech_file=$(abspath $(ROUTE)/klayout.lyt) -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
	if grep -i 'warn\|error' $(3) | grep -v -e 'DEF UNITS does not match reader DBU' -e 'Matches GDS_ALLOW_EMPTY'; then \
		echo "route: the GDS merge warned"; rm -f $(2); exit 1; fi

$(ROUTE)/%.gds: $(ROUTE)/%.odb $(ROUTE)/klayout.lyt
	@echo "route: GDS of $*"
	@$(call stream_gds,$(ROUTE)/$*.def,$@,$(ROUTE)/logs/$*_gds.log)

# Hand-off views of each revision's final layout. The ECO revision has its views once its
# database is there, by the same rules.
ECO_STAGE ?= metal
ECO_METAL_ROUTE := build/eco_metal
ECO_CELLS_ROUTE := build/eco_cells
ECO_ROUTE := $(if $(filter cells,$(ECO_STAGE)),$(ECO_CELLS_ROUTE),$(ECO_METAL_ROUTE))
HANDOFF_REVISIONS := $(ROUTE) $(if $(wildcard $(ECO_ROUTE)/10_eco.odb),$(ECO_ROUTE))
HANDOFF_CORNERS := slow typical fast
handoff_views = $(addprefix $(1)/handoff/,odc.gds odc.lef odc.v odc_pins.txt odc_func.sdc odc_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),odc_$(corner).lib odc_$(corner).spef))
handoff_sessions := $(foreach view,odc.lef odc_shift.sdc $(foreach corner,$(HANDOFF_CORNERS),odc_$(corner).lib odc_$(corner).spef),%/handoff/$(view))
$(handoff_sessions): private THREADS := 4

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_views,$(revision)))
	@echo "handoff: views of $(strip $(HANDOFF_REVISIONS))"
	@test -f $(ECO_ROUTE)/10_eco.odb || echo "handoff: no $(ECO_ROUTE)/10_eco.odb, so the ECO revision has no views yet"

handoff-eco: $(call handoff_views,$(ECO_ROUTE))

%/stamps/handoff.sha: FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(KIT_LIBS) $(FAST_LIBS) $(KIT_LEFS)" $(handoff_inputs)

.SECONDARY: $(foreach revision,$(ROUTE) $(ECO_ROUTE),$(revision)/stamps/handoff.sha)

# Layout from the DEF that the last stage writes beside its database
%/handoff/odc.gds: %/10_eco.odb $(ROUTE)/klayout.lyt
	@echo "route: hand-off GDS of $*"
	@mkdir -p $*/handoff $*/logs
	@$(call stream_gds,$*/10_eco.def,$@,$*/logs/handoff_gds.log)

# Remove the views of a failed session, since a session writes them one by one and may stop between them.
# $(call handoff_session,VIEW,SDC,REVISION,FILES)
handoff_session = mkdir -p $(3)/handoff $(3)/logs; \
	( HANDOFF_VIEW=$(1) HANDOFF_DIR=$(3)/handoff HANDOFF_SDC=$(2) \
		$(call route,flow/handoff.tcl,$(3)/10_eco.odb,$(firstword $(4)),$(3)/logs/handoff_$(1).log) ) \
	|| { rm -f $(4); exit 1; }; \
	grep '^Handoff:' $(3)/logs/handoff_$(1).log

%/handoff/odc.lef %/handoff/odc.v %/handoff/odc_func.sdc %/handoff/odc_pins.txt: %/stamps/handoff.sha %/10_eco.odb \
		%/handoff/odc_slow.spef
	@echo "route: hand-off abstract, netlist, functional constraints and pin order of $*"
	@$(call handoff_session,layout,$(FUNC_SDC),$*,$(addprefix $*/handoff/,odc.lef odc.v odc_func.sdc odc_pins.txt))

%/handoff/odc_shift.sdc: %/stamps/handoff.sha %/10_eco.odb %/handoff/odc_slow.spef
	@echo "route: hand-off shift constraints of $*"
	@$(call handoff_session,shift,$(SHIFT_SDC),$*,$@)

# Timing model and parasitics of each corner, each in a session of its own
define handoff_corner
%/handoff/odc_$(1).lib %/handoff/odc_$(1).spef: %/stamps/handoff.sha %/10_eco.odb
	@echo "route: hand-off timing model and parasitics of $$* at the $(1) corner"
	@$$(call handoff_session,$(1),$(FUNC_SDC),$$*,$$*/handoff/odc_$(1).lib $$*/handoff/odc_$(1).spef)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Hold at the fast corner by kind of path, in the fast hand-off session's setting and in
# sign-off's, for each revision: the router's timer on its own database and the view's
# parasitics, with and without the ports' driving cells, and OpenROAD's timer on sign-off's
# layout with the view's parasitics and with sign-off's. It needs a finished sign-off run
# of each revision and judges nothing (the run record "Release 1.0", hand-off views).
HOLD_TRACE := build/hold_trace
SIGNOFF_LAYOUTS := $(ROUTE):build/signoff/odc $(ECO_ROUTE):build/signoff/odc_eco
hold_trace_env = TRACE_LABEL=$(1) TRACE_DB=$(2) TRACE_SPEF=$(3) TRACE_DRIVER=$(4)
.PHONY: hold-trace
hold-trace:
	@rm -rf $(HOLD_TRACE); mkdir -p $(HOLD_TRACE)
	@set -e; for pair in $(SIGNOFF_LAYOUTS); do \
		revision=$${pair%%:*}; signoff_out=$${pair#*:}; name=$$(basename $$revision); \
		for file in $$revision/10_eco.odb $$revision/handoff/odc_fast.spef \
				$$signoff_out/layout/final.odb $$signoff_out/parasitics/FF.spef; do \
			test -f $$file || { echo "hold-trace: no $$file (make handoff and make signoff first)"; exit 1; }; \
		done; \
		for driver in removed kept; do \
			$(call hold_trace_env,$$name-router-view-$$driver,$$revision/10_eco.odb,$$revision/handoff/odc_fast.spef,$$driver) \
			$(call route,flow/hold_trace.tcl,$$revision/10_eco.odb,,$(HOLD_TRACE)/$$name-router-view-$$driver.log); \
		done; \
		$(call hold_trace_env,$$name-openroad-view-removed,$$signoff_out/layout/final.odb,$$revision/handoff/odc_fast.spef,removed) \
		openroad -no_splash -no_init -exit -threads $(THREADS) flow/hold_trace.tcl > $(HOLD_TRACE)/$$name-openroad-view-removed.log 2>&1 \
			|| { tail -20 $(HOLD_TRACE)/$$name-openroad-view-removed.log; exit 1; }; \
		$(call hold_trace_env,$$name-openroad-signoff-kept,$$signoff_out/layout/final.odb,$$signoff_out/parasitics/FF.spef,kept) \
		openroad -no_splash -no_init -exit -threads $(THREADS) flow/hold_trace.tcl > $(HOLD_TRACE)/$$name-openroad-signoff-kept.log 2>&1 \
			|| { tail -20 $(HOLD_TRACE)/$$name-openroad-signoff-kept.log; exit 1; }; \
	done; \
	grep -h '^hold-trace:' $(HOLD_TRACE)/*.log

# Checks of the clock trees on the final layout, at each corner and mode they concern
CLOCK_CHECKS := $(foreach corner,slow typical fast,clock_latency:$(corner):$(FUNC_SDC) clock_latency:$(corner):$(SHIFT_SDC) \
	sram_clock_slew:$(corner):$(FUNC_SDC) clock_slew:$(corner):$(FUNC_SDC) clock_slew:$(corner):$(SHIFT_SDC)) \
	port_skew:slow:$(FUNC_SDC) port_skew:fast:$(FUNC_SDC)
clock-checks: $(ROUTE)/checks/clock.ok
$(ROUTE)/checks/clock.ok: $(ROUTE)/stamps/clock_check.sha $(ROUTE)/10_eco.odb
	@$(call clock_checks,$(ROUTE))
	@touch $@

# $(call clock_checks,LAYOUT_FOLDER): every clock check on LAYOUT_FOLDER/10_eco.odb
clock_checks = mkdir -p $(1)/checks; rm -f $(1)/checks/clock.ok; \
	failed=0; for check in $(CLOCK_CHECKS); do \
		set -- $$(echo $$check | tr : ' '); \
		log=$(1)/checks/$$1_$$2_$$(basename $$3 .sdc).log; \
		echo "route: $$1 at the $$2 corner with $$3"; \
		( CHECK_CORNER=$$2 CHECK_SDC=$$3 CHECK_LOG=$$log $(call route_check,scripts/$$1.tcl,$(1)/10_eco.odb,$$log) ) || failed=1; \
	done; \
	if [ $$failed != 0 ]; then echo "route: a clock tree check failed"; exit 1; fi

# Picture of the final layout, drawn from its DEF
layout-image: $(ROUTE)/images/odc.png
$(ROUTE)/images/odc.png: scripts/layout_image.tcl $(ROUTE)/10_eco.odb
	@mkdir -p $(ROUTE)/images
	@IMAGE_DEF=$(ROUTE)/10_eco.def IMAGE_PNG=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_image.tcl > $(ROUTE)/logs/image.log 2>&1 \
		|| { tail -5 $(ROUTE)/logs/image.log; exit 1; }
	@grep '^image:' $(ROUTE)/logs/image.log

# Placement by unit, with macros and regions outlined, and the clock trees
layout-image: $(ROUTE)/images/odc_placement.png
$(ROUTE)/images/odc_placement.png: scripts/layout_dump.tcl scripts/layout_pictures.py $(ROUTE)/10_eco.odb
	@mkdir -p $(ROUTE)/images
	@DUMP_DEF=$(ROUTE)/10_eco.def DUMP_FILE=$(ROUTE)/images/layout.dump DUMP_CLOCKS="clk ring_clk" \
		openroad -exit -no_init -no_splash scripts/layout_dump.tcl > $(ROUTE)/logs/dump.log 2>&1 \
		|| { tail -5 $(ROUTE)/logs/dump.log; exit 1; }
	@grep '^dump:' $(ROUTE)/logs/dump.log
	@python3 scripts/layout_pictures.py $(ROUTE)/images/layout.dump $@ $(ROUTE)/images/odc_clock.png
