FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_THREADS ?= 4
SDC_DIR ?= constraints
BUILD ?= build
ROUTE_END_ITERATION ?=
export FLOW_HOME PLATFORM_DIR NUM_THREADS SDC_DIR BUILD ROUTE_END_ITERATION

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
KLAYOUT := klayout -zz
TIMED := /usr/bin/time -f "%e s, %M kB"

RTL := $(sort $(wildcard rtl/*.sv))
# The bank's synthesis depends only on the bank's own modules, so that a change above the bank
# leaves the bank's database alone.
TOP_ONLY_RTL := $(addprefix rtl/,dedup_top.sv dedup_ingress.sv dedup_hash.sv dedup_crossbar.sv dedup_clear_synchronizer.sv \
	dedup_spill_control.sv dedup_merge.sv dedup_output_fifo.sv)
dedup_bank_RTL := $(filter-out $(TOP_ONLY_RTL),$(RTL))
dedup_top_RTL := $(RTL)
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

.PHONY: all model test-models platform derated-libs ci-flow ci \
	check-reset check-power-up check-scan check-flat-timing check-view-agreement check-levels check-ir check-faults \
	bank-synth bank-floorplan bank-gpl bank-place bank-abstract bank-kit-update bank-image \
	top-synth top-rtl-synth top-floorplan top-gpl top-place top-kit-update top-image \
	views signoff signoff-bank signoff-top signoff-bank-eco signoff-top-eco \
	check-eco check-eco-levels check-eco-scan check-eco-reset check-eco-flat-timing check-eco-view-agreement check-eco-ir skew-decomposition eco-skew-decomposition tree-flat-timing \
	clean-bank clean-top FORCE

all: bank-place top-place

# MODELS AND TESTS
model:
	$(MAKE) -C model/murphi

test-models:
	scripts/test_macro_models.sh

# PROJECT CHECKS
check-reset:
	scripts/reset_sim.sh rtl
	scripts/reset_sim.sh netlist

check-power-up:
	scripts/power_up_sim.sh

check-scan:
	scripts/scan_shift_sim.sh bank
	scripts/scan_shift_sim.sh top

check-flat-timing:
	sta -no_init -exit scripts/flat_timing.tcl

check-levels:
	openroad -no_init -no_splash -exit scripts/level_figures.tcl

# The top's own timing through the banks' views against flat timing, on the crossbar lines into
# the banks and the banks' lines into the merge (scripts/view_agreement.tcl): setup at SS, then
# hold at FF.
check-view-agreement:
	sta -no_init -exit scripts/view_agreement.tcl
	AGREE_DELAY=min AGREE_CORNER=FF AGREE_WORK=build/checks/view_agreement_hold sta -no_init -exit scripts/view_agreement.tcl

check-ir:
	scripts/ir_sum.py

check-faults:
	scripts/check_faults.sh

# The own checks on the kit-update ECO builds: banned cells (none allowed) and the level figures,
# scan shift and the reset simulation on their netlists, flat timing and the IR sum on their
# sign-off runs.
ECO_SIGNOFF := $(BUILD)/signoff
check-eco: check-eco-levels check-eco-scan check-eco-reset check-eco-flat-timing check-eco-view-agreement check-eco-ir

check-eco-levels:
	BANK_PLACED_ODB= BANK_ODB=$(BUILD)/dedup_bank_eco/6_final.odb TOP_ODB=$(BUILD)/dedup_top_eco/6_final.odb \
		BANNED_LIMIT=0 LEVEL_WORK=build/checks/level_figures_eco openroad -no_init -no_splash -exit scripts/level_figures.tcl

check-eco-scan:
	BANK_NETLIST=$(BUILD)/dedup_bank_eco/6_final.v CHECK_DIR=build/checks/scan_bank_eco scripts/scan_shift_sim.sh bank
	BANK_NETLIST=$(BUILD)/dedup_bank_eco/6_final.v TOP_NETLIST=$(BUILD)/dedup_top_eco/6_final.v \
		CHECK_DIR=build/checks/scan_top_eco scripts/scan_shift_sim.sh top

check-eco-reset:
	BANK_NETLIST=$(BUILD)/dedup_bank_eco/6_final.v TOP_NETLIST=$(BUILD)/dedup_top_eco/6_final.v \
		CHECK_DIR=build/checks/reset_netlist_eco scripts/reset_sim.sh netlist

check-eco-flat-timing:
	FLAT_NETLIST=$(ECO_SIGNOFF)/dedup_top_eco/layout/final.v FLAT_BANK_NETLIST=$(ECO_SIGNOFF)/dedup_bank_eco/layout/final.v \
		FLAT_SPEF=$(ECO_SIGNOFF)/dedup_top_eco/parasitics/CORNER.spef \
		FLAT_BANK_SPEF=$(ECO_SIGNOFF)/dedup_bank_eco/parasitics/CORNER.spef FLAT_WORK=build/checks/flat_timing_eco \
		sta -no_init -exit scripts/flat_timing.tcl

check-eco-view-agreement:
	FLAT_NETLIST=$(ECO_SIGNOFF)/dedup_top_eco/layout/final.v FLAT_BANK_NETLIST=$(ECO_SIGNOFF)/dedup_bank_eco/layout/final.v \
		FLAT_SPEF=$(ECO_SIGNOFF)/dedup_top_eco/parasitics/CORNER.spef \
		FLAT_BANK_SPEF=$(ECO_SIGNOFF)/dedup_bank_eco/parasitics/CORNER.spef \
		AGREE_BANK_LIB=$(BUILD)/views/dedup_bank_eco/dedup_bank_CORNER.lib AGREE_WORK=build/checks/view_agreement_eco \
		sta -no_init -exit scripts/view_agreement.tcl
	FLAT_NETLIST=$(ECO_SIGNOFF)/dedup_top_eco/layout/final.v FLAT_BANK_NETLIST=$(ECO_SIGNOFF)/dedup_bank_eco/layout/final.v \
		FLAT_SPEF=$(ECO_SIGNOFF)/dedup_top_eco/parasitics/CORNER.spef \
		FLAT_BANK_SPEF=$(ECO_SIGNOFF)/dedup_bank_eco/parasitics/CORNER.spef AGREE_DELAY=min AGREE_CORNER=FF \
		AGREE_BANK_LIB=$(BUILD)/views/dedup_bank_eco/dedup_bank_CORNER.lib AGREE_WORK=build/checks/view_agreement_eco_hold \
		sta -no_init -exit scripts/view_agreement.tcl

# Diagnosis of the flat skew at SS (not a check): the judged figure split into the spread of the
# arrivals, the derate and the Liberty's capacitance ranges (scripts/skew_decomposition.sh).
skew-decomposition:
	scripts/skew_decomposition.sh SS func

eco-skew-decomposition:
	FLAT_NETLIST=$(ECO_SIGNOFF)/dedup_top_eco/layout/final.v FLAT_BANK_NETLIST=$(ECO_SIGNOFF)/dedup_bank_eco/layout/final.v \
		FLAT_SPEF=$(ECO_SIGNOFF)/dedup_top_eco/parasitics/CORNER.spef \
		FLAT_BANK_SPEF=$(ECO_SIGNOFF)/dedup_bank_eco/parasitics/CORNER.spef SKEW_WORK=build/checks/skew_decomposition_eco \
		scripts/skew_decomposition.sh SS func

# FLAT TIMING BEFORE ROUTING
# Both levels' clocked databases (TREE_STAGE) with their wires estimated from placement, timed
# flat in func mode at SS, and the skew split into its parts. A diagnosis for judging a tree
# before routing; its slack is that of an unrepaired design and is not judged.
TREE_STAGE ?= 4_1_tree
TREE_WORK := build/checks/tree_flat_timing
TREE_FLAT := FLAT_NETLIST=$(BUILD)/dedup_top/estimate/$(TREE_STAGE).v \
	FLAT_BANK_NETLIST=$(BUILD)/dedup_bank/estimate/$(TREE_STAGE).v \
	FLAT_SPEF=$(BUILD)/dedup_top/estimate/$(TREE_STAGE).spef \
	FLAT_BANK_SPEF=$(BUILD)/dedup_bank/estimate/$(TREE_STAGE).spef FLAT_MODES=func FLAT_CORNERS=SS

$(BUILD)/%/estimate/$(TREE_STAGE).v: $(BUILD)/%/$(TREE_STAGE).odb flow/stages/estimate.tcl
	$(call run_stage,$*,env STAGE=$(TREE_STAGE) $(OPENROAD),estimate)

tree-flat-timing: $(BUILD)/dedup_bank/estimate/$(TREE_STAGE).v $(BUILD)/dedup_top/estimate/$(TREE_STAGE).v
	-$(TREE_FLAT) FLAT_WORK=$(TREE_WORK) sta -no_init -exit scripts/flat_timing.tcl
	$(TREE_FLAT) SKEW_WORK=$(TREE_WORK)/decomposition scripts/skew_decomposition.sh SS func

check-eco-ir:
	scripts/ir_sum.py $(ECO_SIGNOFF)/dedup_bank_eco/report.json $(ECO_SIGNOFF)/dedup_top_eco/report.json

ci:
	scripts/ci.sh

# PLATFORM COPY
# The flow reads the kit where it lies, except Liberty, which is unpacked once under build/platform.
LIB_SETS := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120
LIB_NAMES := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(foreach set,$(LIB_SETS),asap7sc7p5t_$(subst %,$(vt)_$(corner)_nldm,$(set)).lib)))

platform: build/platform/ready

build/platform/ready:
	@mkdir -p build/platform/lib
	@for name in $(LIB_NAMES); do gunzip -c $(PLATFORM_DIR)/lib/NLDM/$$name.gz > build/platform/lib/$$name || exit 1; done
	@cp $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib build/platform/lib/
	@touch $@

# KIT UPDATE RULES
# The kit's extraction rules with the kit update's wire capacitance, written by a generator and
# never committed.
$(BUILD)/kit_update/rcx_patterns.rules: scripts/kit_update_rules.py flow/lib/kit_update.tcl \
		$(PLATFORM_DIR)/rcx_patterns.rules
	scripts/kit_update_rules.py $(PLATFORM_DIR)/rcx_patterns.rules $@

# DERATED LIBERTY
# The timing views are written from copies of the Liberty files that they read, with the cell
# delay tables scaled by the bank's early and late derates, because write_timing_model drops
# set_timing_derate. The generator reads the factors from the bank's constraints. The ready file
# holds its summary, so that the views' stamps change when the factors do.
DERATED_LIBS := $(BUILD)/derated_libs/ready
DERATE_SDC := $(SDC_DIR)/dedup_bank_common.sdc
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

derated-libs: $(DERATED_LIBS)

$(DERATED_LIBS): scripts/derate_liberty.py $(DERATE_SDC) build/platform/ready $(MACRO_LIBS)
	@mkdir -p $(@D)
	scripts/derate_liberty.py $(DERATE_SDC) early $(@D)/early build/platform/lib/*.lib $(MACRO_LIBS) > $@.new
	scripts/derate_liberty.py $(DERATE_SDC) late $(@D)/late build/platform/lib/*.lib $(MACRO_LIBS) >> $@.new
	@mv $@.new $@
	@cat $@

# CONTENT STAMPS
# A stamp holds the sha256 of a stage's inputs and is rewritten only when they change, so a stage
# reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run_stage(block,tool,stage)
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(3)"
	@BLOCK=$(1) $(TIMED) -o $(BUILD)/$(1)/logs/$(3).time $(2) flow/stages/$(3).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
		|| { tail -40 $(BUILD)/$(1)/logs/$(3).log; echo "$(1): $(3) failed, see $(BUILD)/$(1)/logs/$(3).log"; exit 1; }
	@echo "$(1): $(3) done in $$(cat $(BUILD)/$(1)/logs/$(3).time)"
endef

# STAGES OF ONE BLOCK
# block_rules(block, extra floorplan inputs). Every OpenROAD stage also depends on the block's
# setup, the flow library and the block's constraints.
define block_rules
$(1)_COMMON = flow/$(1)/setup.tcl $(FLOW_LIB) $$(wildcard $(SDC_DIR)/$(1)_*.sdc)

$(BUILD)/$(1)/stamps/synth: $$(if $$($(1)_LAYOUT_RTL),$(BUILD)/$(1)/layout_rtl.txt,$$($(1)_RTL)) \
		flow/stages/synth.tcl flow/$(1)/setup.tcl build/platform/ready FORCE
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	$$(if $$($(1)_LAYOUT_RTL),@rm -rf $(BUILD)/$(1)/layout_rtl && mkdir -p $(BUILD)/$(1)/layout_rtl \
		&& git archive $$($(1)_LAYOUT_RTL) rtl | tar -x -C $(BUILD)/$(1)/layout_rtl)
	$$(call run_stage,$(1),$$(if $$($(1)_LAYOUT_RTL),env RTL_DIR=$(BUILD)/$(1)/layout_rtl/rtl) $(YOSYS) -c,synth)

# The blobs of the layout's RTL commit, rewritten only when they change.
$(BUILD)/$(1)/layout_rtl.txt: FORCE
	@mkdir -p $$(@D)
	@git ls-tree -r $$($(1)_LAYOUT_RTL) rtl > $$@.new || { rm -f $$@.new; echo "$(1): no commit $$($(1)_LAYOUT_RTL) in this clone"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Synthesis of the tree's RTL, which the functional ECO takes the layout to and sign-off reads.
$(BUILD)/$(1)/stamps/rtl_synth: $$($(1)_RTL) flow/stages/synth.tcl flow/$(1)/setup.tcl build/platform/ready FORCE
	$$(stamp)

$(BUILD)/$(1)/rtl_synth/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/rtl_synth
	@mkdir -p $(BUILD)/$(1)/rtl_synth/$(1)/reports $(BUILD)/$(1)/logs
	@echo "$(1): rtl_synth"
	@BLOCK=$(1) BUILD=$(BUILD)/$(1)/rtl_synth $(TIMED) -o $(BUILD)/$(1)/logs/rtl_synth.time $(YOSYS) -c flow/stages/synth.tcl \
		> $(BUILD)/$(1)/logs/rtl_synth.log 2>&1 \
		|| { tail -40 $(BUILD)/$(1)/logs/rtl_synth.log; echo "$(1): rtl_synth failed, see $(BUILD)/$(1)/logs/rtl_synth.log"; exit 1; }
	@echo "$(1): rtl_synth done in $$$$(cat $(BUILD)/$(1)/logs/rtl_synth.time)"

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/1_synth.v flow/stages/floorplan.tcl flow/$(1)/floorplan.tcl \
		$$($(1)_COMMON) $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call run_stage,$(1),$(OPENROAD),floorplan)

$(BUILD)/$(1)/stamps/global_place: $(BUILD)/$(1)/2_floorplan.odb flow/stages/global_place.tcl $$($(1)_COMMON) FORCE
	$$(stamp)

$(BUILD)/$(1)/3_1_gpl.odb: $(BUILD)/$(1)/stamps/global_place
	$$(call run_stage,$(1),$(OPENROAD),global_place)

$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/3_1_gpl.odb flow/stages/place.tcl $$($(1)_COMMON) FORCE
	$$(stamp)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/stamps/place
	$$(call run_stage,$(1),$(OPENROAD),place)

$(BUILD)/$(1)/stamps/kit_update: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
		$(BUILD)/kit_update/rcx_patterns.rules flow/stages/kit_update.tcl flow/$(1)/eco.tcl $$($(1)_COMMON) FORCE
	$$(stamp)

$(BUILD)/$(1)/reports/kit_update.rpt: $(BUILD)/$(1)/stamps/kit_update
	$$(call run_stage,$(1),$(OPENROAD),kit_update)

$(BUILD)/$(1)/stamps/image: $(BUILD)/$(1)/3_place.odb flow/stages/image.tcl flow/$(1)/setup.tcl FORCE
	$$(stamp)

$(BUILD)/$(1)/$(1)_place.png: $(BUILD)/$(1)/stamps/image
	$$(call run_stage,$(1),env QT_QPA_PLATFORM=offscreen $(OPENROAD),image)

$(BUILD)/$(1)/stamps/tree: $(BUILD)/$(1)/3_place.odb flow/stages/tree.tcl flow/$(1)/clock.tcl $$($(1)_COMMON) FORCE
	$$(stamp)

$(BUILD)/$(1)/4_1_tree.odb: $(BUILD)/$(1)/stamps/tree
	$$(call run_stage,$(1),$(OPENROAD),tree)

$(BUILD)/$(1)/stamps/cts: $(BUILD)/$(1)/4_1_tree.odb flow/stages/cts.tcl flow/$(1)/clock.tcl $$($(1)_COMMON) FORCE
	$$(stamp)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/stamps/cts
	$$(call run_stage,$(1),$(OPENROAD),cts)

$(BUILD)/$(1)/stamps/grt: $(BUILD)/$(1)/4_cts.odb flow/stages/grt.tcl $$($(1)_COMMON) FORCE
	$$(stamp)

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/stamps/grt
	$$(call run_stage,$(1),$(OPENROAD),grt)

$(BUILD)/$(1)/stamps/route: $(BUILD)/$(1)/5_1_grt.odb flow/stages/route.tcl $$($(1)_COMMON) FORCE
	$$(stamp)

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/stamps/route
	$$(call run_stage,$(1),$(OPENROAD),route)

# A level that names a timing ECO script ($(1)_ECO) runs it after finishing, on the final database
# and its parasitics, and the ECO writes the final files again. Last, the clock leaves are trimmed
# by Vt on the final extraction (flow/stages/leaf_trim.tcl): the top's ECO routes the whole design
# again, clock nets included, and in the clean run of 96c4823, with the trim ahead of it, the
# merge's registers ended 15 ps later than the trim had left them.
# A level with $(1)_CLOCK_SLEW set then mends the clock slew at TT (flow/stages/clock_slew.tcl,
# run again where its route stops with status 3), and a level with a layout RTL takes its
# functional ECO (flow/stages/functional_eco.tcl with the patch that $(1)_FUNCTIONAL_ECO names).
$(BUILD)/$(1)/stamps/finish: $(BUILD)/$(1)/5_route.odb flow/stages/finish.tcl flow/stages/leaf_trim.tcl flow/$(1)/clock.tcl \
		$$($(1)_COMMON) $$($(1)_ECO) $$(if $$($(1)_CLOCK_SLEW),flow/stages/clock_slew.tcl) \
		$$(if $$($(1)_FUNCTIONAL_ECO),flow/stages/functional_eco.tcl $$($(1)_FUNCTIONAL_ECO) scripts/register_names.py \
		$(BUILD)/$(1)/rtl_synth/$(1)/1_synth.v) FORCE
	$$(stamp)

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef \
		$(BUILD)/$(1)/6_final.sdc &: \
		$(BUILD)/$(1)/stamps/finish
	$$(call run_stage,$(1),$(OPENROAD),finish)
	$$(if $$($(1)_ECO),$$(call run_stage,$(1),$(OPENROAD),$$(basename $$(notdir $$($(1)_ECO)))))
	$$(call run_stage,$(1),$(OPENROAD),leaf_trim)
	$$(if $$($(1)_CLOCK_SLEW),@rm -f $(BUILD)/$(1)/reports/6_clock_slew_access_nets.txt; \
		for attempt in 1 2 3; do \
			echo "$(1): clock_slew, run $$$$attempt"; \
			BLOCK=$(1) $(TIMED) -o $(BUILD)/$(1)/logs/clock_slew.time $(OPENROAD) flow/stages/clock_slew.tcl \
				> $(BUILD)/$(1)/logs/clock_slew.log 2>&1; \
			status=$$$$?; \
			[ $$$$status -eq 3 ] || break; \
		done; \
		[ $$$$status -eq 0 ] || { tail -40 $(BUILD)/$(1)/logs/clock_slew.log; echo "$(1): clock_slew failed, see $(BUILD)/$(1)/logs/clock_slew.log"; exit 1; }; \
		echo "$(1): clock_slew done in $$$$(cat $(BUILD)/$(1)/logs/clock_slew.time)")
	$$(if $$($(1)_FUNCTIONAL_ECO),$$(call run_stage,$(1),env FUNCTIONAL_ECO=$$($(1)_FUNCTIONAL_ECO) \
		RTL_NETLIST=$(BUILD)/$(1)/rtl_synth/$(1)/1_synth.v $(OPENROAD),functional_eco))

# The GDS is streamed from the final DEF with the kit's cell layouts and those of the hardened
# blocks (the block's GDS_FILES). LEF_FILES are the layout views that the DEF was placed with.
$(BUILD)/$(1)/stamps/gds: $(BUILD)/$(1)/6_final.def flow/stages/gds.py $$($(1)_GDS_FILES) $$($(1)_LEF_FILES) FORCE
	$$(stamp)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/stamps/gds
	@echo "$(1): gds"
	@$(TIMED) -o $(BUILD)/$(1)/logs/gds.time $(KLAYOUT) -rd design=$(1) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd def_file=$(BUILD)/$(1)/6_final.def -rd out_file=$$@ -rd black_boxes='fakeram.*' \
		-rd lef_files="$$(abspath $(KIT_LEFS) $$($(1)_LEF_FILES))" -rd gds_files="$(KIT_GDS) $$($(1)_GDS_FILES)" \
		-r flow/stages/gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/gds.log; echo "$(1): gds failed, see $(BUILD)/$(1)/logs/gds.log"; rm -f $$@; exit 1; }
	@echo "$(1): gds done in $$$$(cat $(BUILD)/$(1)/logs/gds.time)"

# Picture of the final layout, smaller than the placement's since fill and wiring fill it.
$(BUILD)/$(1)/$(1)_final.png: $(BUILD)/$(1)/6_final.odb flow/stages/image.tcl
	$$(call run_stage,$(1),env STAGE=6_final IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen $(OPENROAD),image)

# HAND-OFF VIEWS
# GDS, LEF, one Liberty view a corner (each in a session of its own), netlist, SPEF, SDC and the
# pin order, under $(BUILD)/views/BLOCK.
$(BUILD)/$(1)/stamps/views: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef flow/stages/views.tcl \
		flow/stages/plain_model.tcl flow/timing_model.tcl $(DERATED_LIBS) scripts/derate_liberty.py $$($(1)_COMMON) FORCE
	$$(stamp)

$(1)_VIEWS := $(BUILD)/views/$(1)/$(1).lef $(foreach corner,SS TT FF,$(BUILD)/views/$(1)/$(1)_$(corner).lib)

$$($(1)_VIEWS) &: $(BUILD)/$(1)/stamps/views
	$$(call run_stage,$(1),env CORNER=SS $(OPENROAD),views)
	@mv $(BUILD)/$(1)/logs/views.log $(BUILD)/$(1)/logs/views_SS.log
	$$(call run_stage,$(1),env CORNER=TT $(OPENROAD),views)
	@mv $(BUILD)/$(1)/logs/views.log $(BUILD)/$(1)/logs/views_TT.log
	$$(call run_stage,$(1),env CORNER=FF $(OPENROAD),views)
	@mv $(BUILD)/$(1)/logs/views.log $(BUILD)/$(1)/logs/views_FF.log

$(BUILD)/views/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# back_end_targets(short name, block): NAME-cts, NAME-route, NAME-final, NAME-gds and NAME-views
define back_end_targets
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-views $(1)-picture
$(1)-cts: $(BUILD)/$(2)/4_cts.odb
$(1)-grt: $(BUILD)/$(2)/5_1_grt.odb
$(1)-route: $(BUILD)/$(2)/5_route.odb
$(1)-final: $(BUILD)/$(2)/6_final.odb
$(1)-gds: $(BUILD)/$(2)/6_final.gds
$(1)-views: $$($(2)_VIEWS) $(BUILD)/views/$(2)/$(2).gds
$(1)-picture: $(BUILD)/$(2)/$(2)_final.png
endef

# Layout views and cell layouts of the kit, for streaming
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The top reads the bank as a hard macro: LEF and one Liberty view a corner, each written in a
# session of its own so that no corner's clock-to-output leaks into another.
BANK_ABSTRACT := $(BUILD)/dedup_bank/abstract/dedup_bank.lef \
	$(foreach corner,SS TT FF,$(BUILD)/dedup_bank/abstract/dedup_bank_$(corner).lib)

# The top reads the bank's hand-off views, or with BANK_VIEW_DIR=$(BUILD)/dedup_bank/abstract the
# abstract of the bank after its global route, which lets the top start before the bank is routed.
BANK_VIEW_DIR ?= $(BUILD)/views/dedup_bank
export BANK_VIEW_DIR
BANK_VIEWS := $(BANK_VIEW_DIR)/dedup_bank.lef $(foreach corner,SS TT FF,$(BANK_VIEW_DIR)/dedup_bank_$(corner).lib)

# The top's layout holds the banks: their LEF as the top was placed with it, and their GDS.
dedup_top_LEF_FILES := $(BANK_VIEW_DIR)/dedup_bank.lef
dedup_top_GDS_FILES := $(BUILD)/dedup_bank/6_final.gds

# After finishing, the bank's routing check and repair (flow/stages/drc_repair.tcl) and the top's
# timing ECO (flow/stages/eco.tcl).
dedup_bank_ECO := flow/stages/drc_repair.tcl
dedup_top_ECO := flow/stages/eco.tcl
dedup_top_CLOCK_SLEW := 1

# LAYOUT RTL OF THE TOP
# The top's layout is placed and routed from the RTL of a7177e9, and its functional ECO
# (eco/dedup_top_request_sync.tcl) brings the routed database to the RTL of this tree: the
# synthesis for the layout reads that commit's RTL, which git writes under the build, and the
# tree's RTL is synthesized apart (top-rtl-synth) for the ECO and for sign-off.
dedup_top_LAYOUT_RTL := a7177e9
dedup_top_FUNCTIONAL_ECO := eco/dedup_top_request_sync.tcl

$(eval $(call block_rules,dedup_bank,))
$(eval $(call block_rules,dedup_top,$(BANK_VIEWS)))
$(eval $(call back_end_targets,bank,dedup_bank))
$(eval $(call back_end_targets,top,dedup_top))

# BANK
bank-synth: $(BUILD)/dedup_bank/1_synth.v
bank-floorplan: $(BUILD)/dedup_bank/2_floorplan.odb
bank-gpl: $(BUILD)/dedup_bank/3_1_gpl.odb
bank-place: $(BUILD)/dedup_bank/3_place.odb
bank-kit-update: $(BUILD)/dedup_bank/reports/kit_update.rpt
bank-image: $(BUILD)/dedup_bank/dedup_bank_place.png

$(BUILD)/dedup_bank/stamps/abstract: $(BUILD)/dedup_bank/5_1_grt.odb flow/stages/abstract.tcl $(DERATED_LIBS) \
		scripts/derate_liberty.py $(dedup_bank_COMMON) FORCE
	$(stamp)

bank-abstract: $(BANK_ABSTRACT)

$(BANK_ABSTRACT) &: $(BUILD)/dedup_bank/stamps/abstract
	$(call run_stage,dedup_bank,env CORNER=SS $(OPENROAD),abstract)
	@mv $(BUILD)/dedup_bank/logs/abstract.log $(BUILD)/dedup_bank/logs/abstract_SS.log
	$(call run_stage,dedup_bank,env CORNER=TT $(OPENROAD),abstract)
	@mv $(BUILD)/dedup_bank/logs/abstract.log $(BUILD)/dedup_bank/logs/abstract_TT.log
	$(call run_stage,dedup_bank,env CORNER=FF $(OPENROAD),abstract)
	@mv $(BUILD)/dedup_bank/logs/abstract.log $(BUILD)/dedup_bank/logs/abstract_FF.log

# TOP
top-synth: $(BUILD)/dedup_top/1_synth.v
top-rtl-synth: $(BUILD)/dedup_top/rtl_synth/dedup_top/1_synth.v
top-floorplan: $(BUILD)/dedup_top/2_floorplan.odb
top-gpl: $(BUILD)/dedup_top/3_1_gpl.odb
top-place: $(BUILD)/dedup_top/3_place.odb
top-kit-update: $(BUILD)/dedup_top/reports/kit_update.rpt
top-image: $(BUILD)/dedup_top/dedup_top_place.png

# HAND-OFF AND SIGN-OFF
views: bank-views top-views

# Both levels and both builds (frozen and kit-update ECO) from RTL to GDS and views, the sign-off
# command on each of the four, then the project's own checks on both builds. Sign-off reads the
# builds under build/, so this runs with the default BUILD, and each run is recorded in
# runs/signoff.csv. The builds and sign-off runs come first, side by side as far as make -j
# allows (each job runs NUM_THREADS threads), then the views and checks. With -k every step runs
# that can, and make fails if any of them failed.
signoff:
	@$(MAKE) -k signoff-bank signoff-top signoff-bank-eco signoff-top-eco; first=$$?; \
	$(MAKE) -k views check-reset check-power-up check-scan check-flat-timing check-view-agreement check-levels check-ir check-faults \
		check-eco; \
	second=$$?; \
	[ $$first -eq 0 ] && [ $$second -eq 0 ] || { echo "signoff: some runs or checks failed, see above"; exit 1; }

signoff-bank: $(BUILD)/dedup_bank/6_final.odb $(BUILD)/dedup_bank/6_final.gds
	signoff run signoff/dedup_bank.toml -j $(NUM_THREADS) --record --out $(BUILD)/signoff/dedup_bank

# A top's sign-off run takes each bank's power, current and verdict from the bank's own run under
# $(BUILD)/signoff (its check 'levels', which reported at 0 s into the run), so it starts only
# once the bank's run has ended. Started side by side at 6c9872a, the top's run found no finished
# run of the bank and failed 'levels', with the banks left out of its power and IR figures.
signoff-top: $(BUILD)/dedup_top/6_final.odb $(BUILD)/dedup_top/6_final.gds bank-views signoff-bank
	signoff run signoff/dedup_top.toml -j $(NUM_THREADS) --record --out $(BUILD)/signoff/dedup_top

signoff-bank-eco: bank-eco
	signoff run signoff/dedup_bank_eco.toml -j $(NUM_THREADS) --record --out $(BUILD)/signoff/dedup_bank_eco

# The top's ECO reads the ECO bank's views, which are not its prerequisites (flow/eco.mk), so
# they are built first and the top's ECO after them, by a make of its own once this make has
# built everything else that the ECO reads.
signoff-top-eco: bank-eco-views $(BUILD)/dedup_top/6_final.odb $(BUILD)/dedup_top/reports/kit_update.rpt \
		$(BANK_VIEWS) signoff-bank-eco
	$(MAKE) top-eco
	signoff run signoff/dedup_top_eco.toml -j $(NUM_THREADS) --record --out $(BUILD)/signoff/dedup_top_eco

# CI
# The bank from RTL through global placement. The floorplan stage stops on an illegal macro or an
# unconnected supply pin, every stage on an SDC name that matches nothing, and global placement
# on an unconstrained endpoint.
ci-flow: $(BUILD)/dedup_bank/3_1_gpl.odb

clean-bank:
	rm -rf $(BUILD)/dedup_bank

clean-top:
	rm -rf $(BUILD)/dedup_top

# The kit-update ECO builds (flow/eco.mk)
include flow/eco.mk
include flow/views.mk

FORCE:

.DELETE_ON_ERROR:
