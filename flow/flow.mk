# Layout flow through detailed placement

# Kit platforms, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow

FLOW := build/flow
RTL_DIR ?= rtl
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# Kit views at the slow corner, the SRAM last. The RVT libraries serve only the
# cells that the RTL instantiates, since no stage may pick an RVT cell itself.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT)/lib/NLDM
export PLATFORM_DIR := $(KIT)
export KIT_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/fakeram_256x64.lib
export KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT)/lef/fakeram_256x64.lef

# Synthesis maps flops only to cells with a scan twin, and uses no RVT cell of its own
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* *_ASAP7_75t_R
export FLOW_SDC := $(FUNC_SDC)
export NETLIST := $(FLOW)/synth/odc.v

# Stage inputs, by content
STAMP := scripts/content_stamp.sh
router_inputs := flow/load.tcl flow/checks.tcl flow/reserve.tcl flow/settings/kit.tcl $(FUNC_SDC) tools/tools.mk
synth_inputs := $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
floorplan_inputs := flow/floorplan.tcl flow/settings/floorplan.tcl $(router_inputs)
pins_inputs := flow/pins.tcl flow/settings/pins.tcl flow/pin_order.txt $(router_inputs)
power_inputs := flow/power.tcl flow/settings/floorplan.tcl flow/settings/power.tcl $(router_inputs)
scan_inputs := flow/scan_swap.tcl flow/settings/scan.tcl $(router_inputs)
place_inputs := flow/place.tcl flow/spares.tcl flow/settings/spares.tcl flow/spare_plan.tsv flow/scan_stitch.tcl flow/scan_enable.tcl flow/trace.tcl flow/settings/scan.tcl flow/settings/place.tcl $(router_inputs)
check_inputs := scripts/check_floorplan.tcl flow/trace.tcl $(wildcard flow/settings/*.tcl) flow/pin_order.txt
equiv_inputs := $(RTL) tools/eqcheck/run.sh tools/eqcheck/job.yaml.in

.PHONY: flow synth floorplan pins power scan place check cells equiv early FORCE
flow: check cells equiv

$(FLOW)/stamps/%.sha: FORCE
	@$(STAMP) $@ "$(TOOL_VERSIONS) $(KIT_LIBS) $(KIT_LEFS) $(SYNTH_DONT_USE)" $($*_inputs)

# Synthesis
synth: $(FLOW)/synth/odc.v
$(FLOW)/synth/odc.v: $(FLOW)/stamps/synth.sha
	@test -f $(RTL_DIR)/odc.sv || { echo "flow: no $(RTL_DIR)/odc.sv"; exit 1; }
	@echo "flow: synthesis of $(words $(RTL)) RTL files"
	@rm -rf $(FLOW)/synth && mkdir -p $(FLOW)/synth
	@$(call synthesize,$(FLOW)/synth,$(FUNC_SDC),$(RTL))

# Layout stages, each on the database of the one before
floorplan: $(FLOW)/1_floorplan.odb
$(FLOW)/1_floorplan.odb: $(FLOW)/stamps/floorplan.sha $(FLOW)/synth/odc.v
	@echo "flow: floorplan"
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	@$(call route,flow/floorplan.tcl,,$@,$(FLOW)/logs/1_floorplan.log)
	@grep '^Floorplan:' $(FLOW)/logs/1_floorplan.log

pins: $(FLOW)/2_pins.odb
$(FLOW)/2_pins.odb: $(FLOW)/stamps/pins.sha $(FLOW)/1_floorplan.odb
	@echo "flow: pins"
	@$(call route,flow/pins.tcl,$(FLOW)/1_floorplan.odb,$@,$(FLOW)/logs/2_pins.log)
	@grep '^Pins:' $(FLOW)/logs/2_pins.log

power: $(FLOW)/3_power.odb
$(FLOW)/3_power.odb: $(FLOW)/stamps/power.sha $(FLOW)/2_pins.odb
	@echo "flow: power grid"
	@$(call route,flow/power.tcl,$(FLOW)/2_pins.odb,$@,$(FLOW)/logs/3_power.log)

scan: $(FLOW)/4_scan.odb
$(FLOW)/4_scan.odb: $(FLOW)/stamps/scan.sha $(FLOW)/3_power.odb
	@echo "flow: scan flop swap"
	@$(call route,flow/scan_swap.tcl,$(FLOW)/3_power.odb,$@,$(FLOW)/logs/4_scan.log)
	@grep '^Scan:' $(FLOW)/logs/4_scan.log

place: $(FLOW)/5_placed.odb
$(FLOW)/5_placed.odb: $(FLOW)/stamps/place.sha $(FLOW)/4_scan.odb
	@echo "flow: global placement, scan stitching, repair and detailed placement"
	@$(call route,flow/place.tcl,$(FLOW)/4_scan.odb,$@,$(FLOW)/logs/5_place.log)
	@grep '^Scan:' $(FLOW)/logs/5_place.log
	@cat $(FLOW)/reports/wns.rpt $(FLOW)/reports/tns.rpt

# Checks of the placed design
check: $(FLOW)/reports/check.ok
$(FLOW)/reports/check.ok: $(FLOW)/stamps/check.sha $(FLOW)/5_placed.odb
	@echo "flow: floorplan and scan check"
	@rm -f $@
	@$(call route_check,scripts/check_floorplan.tcl,$(FLOW)/5_placed.odb,$(FLOW)/logs/check.log)
	@touch $@

cells: $(FLOW)/synth/odc.v $(FLOW)/5_placed.odb
	@echo "flow: cell mix of the synthesized and placed netlists"
	@python3 scripts/cell_mix.py $(FLOW)/synth/odc.v
	@python3 scripts/cell_mix.py $(FLOW)/5_placed.v

equiv: $(FLOW)/equiv/pass
$(FLOW)/equiv/pass: $(FLOW)/stamps/equiv.sha $(FLOW)/5_placed.odb
	@echo "flow: equivalence of the placed netlist with the RTL"
	@rm -f $@
	@$(call prove,$(FLOW)/equiv,$(FLOW)/5_placed.v,$(FLOW)/synth/stages,$(RTL))
	@touch $@

# Sign-off's early checks on the placed DEF
early: $(FLOW)/5_placed.odb
	signoff run signoff/odc.toml --early $(FLOW)/5_placed.def
