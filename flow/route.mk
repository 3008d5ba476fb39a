# Layout flow from the clock tree to the final layout

ROUTE := build/route

# Kit views at the fast and typical corners, beside the slow ones of the flow
SRAM_LIBS := $(filter %fakeram_256x64.lib,$(KIT_LIBS))
export FAST_LIBS := $(subst _SS_,_FF_,$(filter-out $(SRAM_LIBS),$(KIT_LIBS)))
export TYPICAL_LIBS := $(subst _SS_,_TT_,$(filter-out $(SRAM_LIBS),$(KIT_LIBS)))
KIT_GDS := $(foreach vt,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Stage inputs, by content
route_stage_inputs := flow/load.tcl flow/checks.tcl flow/settings/kit.tcl flow/settings/route.tcl $(FUNC_SDC)
cts_inputs := flow/cts.tcl flow/clock_tree.tcl flow/settings/cts.tcl $(route_stage_inputs)
groute_inputs := flow/global_route.tcl flow/clock_tree.tcl flow/settings/cts.tcl $(route_stage_inputs)
droute_inputs := flow/route.tcl $(route_stage_inputs)
finish_inputs := flow/finish.tcl $(route_stage_inputs)
eco_inputs := flow/eco.tcl flow/settings/cts.tcl $(route_stage_inputs)
handoff_inputs := flow/handoff.tcl flow/settings/kit.tcl flow/settings/route.tcl $(FUNC_SDC)
gds_inputs := $(KIT)/KLayout/asap7.lyt $(KIT_GDS)
clock_check_inputs := scripts/clock_latency.tcl scripts/clock_slew.tcl scripts/port_skew.tcl scripts/sram_clock_slew.tcl \
	scripts/check_load.tcl flow/settings/kit.tcl flow/settings/cts.tcl $(FUNC_SDC) $(SHIFT_SDC)

# Each run takes four threads, since other runs share the machine. The setting is private,
# so that the placement stages that these depend on keep their own.
ROUTE_STAGES := $(foreach stage,6_cts 7_groute 8_route 9_final 10_eco,$(ROUTE)/$(stage).odb) \
	$(ROUTE)/handoff/odc.lef $(ROUTE)/checks/clock.ok
$(ROUTE_STAGES): private THREADS := 4
$(ROUTE)/handoff/odc_%.lib: private THREADS := 4

.PHONY: cts groute route finish eco handoff clock-checks layout-image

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

$(ROUTE)/%.gds: $(ROUTE)/%.odb $(ROUTE)/klayout.lyt
	@echo "route: GDS of $*"
	@rm -f $@
	@cd $(ROUTE) && GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=odc \
		-rd in_def=$*.def -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$*.gds \
		-rd tech_file=klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > logs/$*_gds.log 2>&1 || { tail -20 logs/$*_gds.log; exit 1; }
	@if grep -i 'warn\|error' $(ROUTE)/logs/$*_gds.log | grep -v -e 'DEF UNITS does not match reader DBU' -e 'Matches GDS_ALLOW_EMPTY'; then \
		echo "route: the GDS merge warned"; rm -f $@; exit 1; fi

# Hand-off views of the final layout: abstract, netlist, parasitics and constraints, and a
# timing model for each corner, each written in a session of its own from constraints
# without the ports' driving cell, which the top gives
HANDOFF := $(ROUTE)/handoff
HANDOFF_CORNERS := slow typical fast
handoff: $(HANDOFF)/odc.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/odc_$(corner).lib)

$(HANDOFF)/func.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF)
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF)/odc.lef: $(ROUTE)/stamps/handoff.sha $(ROUTE)/10_eco.odb $(HANDOFF)/func.sdc
	@echo "route: hand-off abstract, netlist, parasitics and constraints"
	@HANDOFF_VIEW=layout HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF)/func.sdc \
		$(call route,flow/handoff.tcl,$(ROUTE)/10_eco.odb,$@,$(ROUTE)/logs/handoff_layout.log)
	@grep '^Handoff:' $(ROUTE)/logs/handoff_layout.log

$(HANDOFF)/odc_%.lib: $(ROUTE)/stamps/handoff.sha $(ROUTE)/10_eco.odb $(HANDOFF)/func.sdc
	@echo "route: hand-off timing model at the $* corner"
	@HANDOFF_VIEW=$* HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF)/func.sdc \
		$(call route,flow/handoff.tcl,$(ROUTE)/10_eco.odb,$@,$(ROUTE)/logs/handoff_$*.log)
	@grep '^Handoff:' $(ROUTE)/logs/handoff_$*.log

# Checks of the clock trees on the final layout, at each corner and mode they concern
CLOCK_CHECKS := $(foreach corner,slow typical fast,clock_latency:$(corner):$(FUNC_SDC) clock_latency:$(corner):$(SHIFT_SDC) \
	sram_clock_slew:$(corner):$(FUNC_SDC) clock_slew:$(corner):$(FUNC_SDC) clock_slew:$(corner):$(SHIFT_SDC)) \
	port_skew:slow:$(FUNC_SDC) port_skew:fast:$(FUNC_SDC)
clock-checks: $(ROUTE)/checks/clock.ok
$(ROUTE)/checks/clock.ok: $(ROUTE)/stamps/clock_check.sha $(ROUTE)/10_eco.odb
	@mkdir -p $(ROUTE)/checks
	@rm -f $@
	@failed=0; for check in $(CLOCK_CHECKS); do \
		set -- $$(echo $$check | tr : ' '); \
		log=$(ROUTE)/checks/$$1_$$2_$$(basename $$3 .sdc).log; \
		echo "route: $$1 at the $$2 corner with $$3"; \
		( CHECK_CORNER=$$2 CHECK_SDC=$$3 CHECK_LOG=$$log $(call route_check,scripts/$$1.tcl,$(ROUTE)/10_eco.odb,$$log) ) || failed=1; \
	done; \
	if [ $$failed != 0 ]; then echo "route: a clock tree check failed"; exit 1; fi
	@touch $@

# Picture of the final layout, drawn from its DEF
layout-image: $(ROUTE)/images/odc.png
$(ROUTE)/images/odc.png: scripts/layout_image.tcl $(ROUTE)/10_eco.odb
	@mkdir -p $(ROUTE)/images
	@IMAGE_DEF=$(ROUTE)/10_eco.def IMAGE_PNG=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_image.tcl > $(ROUTE)/logs/image.log 2>&1 \
		|| { tail -5 $(ROUTE)/logs/image.log; exit 1; }
	@grep '^image:' $(ROUTE)/logs/image.log
