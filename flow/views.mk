# HAND-OFF VIEWS BY MODE, CORNER AND BUILD
# Every view set lives under $(BUILD)/views: dedup_bank and dedup_top from the frozen builds,
# dedup_bank_eco and dedup_top_eco from the kit-update ECO builds. The file names are the same in
# every set, so the top's flow can read either bank set through BANK_VIEW_DIR.
.PHONY: bank-eco-views top-eco-views

views: bank-eco-views top-eco-views

# view_stage(block, build folder, environment and tool, stage, log name). The log and time go into
# the build folder that the session reads.
define view_stage
	@mkdir -p $(2)/logs
	@echo "$(notdir $(2)): $(5)"
	@BLOCK=$(1) $(TIMED) -o $(2)/logs/$(5).time $(3) flow/stages/$(4).tcl > $(2)/logs/$(5).log 2>&1 \
		|| { tail -40 $(2)/logs/$(5).log; echo "$(notdir $(2)): $(5) failed, see $(2)/logs/$(5).log"; exit 1; }
	@echo "$(notdir $(2)): $(5) done in $$(cat $(2)/logs/$(5).time)"
endef

# MODES AND CORNERS
# mode_views(view set, block, build folder, further inputs, environment): one SDC a mode, each
# written in a session of its own, and the build's SPEF under each corner's name. The kit has one
# file of extraction rules, and the ECO builds one scaled copy of it, so the three corners share
# one extraction.
define mode_views
$(3)/stamps/views_modes: $(3)/6_final.odb $(3)/6_final.spef flow/stages/views_modes.tcl flow/$(2)/setup.tcl \
		$(FLOW_LIB) $(wildcard $(SDC_DIR)/$(2)_*.sdc) $(4) FORCE
	$$(stamp)

$(1)_MODE_VIEWS := $(foreach mode,func shift,$(BUILD)/views/$(1)/$(2)_$(mode).sdc)
$(1)_CORNER_SPEF := $(foreach corner,SS TT FF,$(BUILD)/views/$(1)/$(2)_$(corner).spef)

$$($(1)_MODE_VIEWS) &: $(3)/stamps/views_modes
	$$(call view_stage,$(2),$(3),env MODE=func SOURCE_DIR=$(3) VIEW_DIR=$(BUILD)/views/$(1) $(5) $(OPENROAD),views_modes,views_func)
	$$(call view_stage,$(2),$(3),env MODE=shift SOURCE_DIR=$(3) VIEW_DIR=$(BUILD)/views/$(1) $(5) $(OPENROAD),views_modes,views_shift)

$$($(1)_CORNER_SPEF): $(3)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# ECO BUILDS
# eco_views(view set, block, build folder, further inputs, environment): LEF, one Liberty view a
# corner (each in a session of its own), netlist, pin order and GDS of an ECO build, written as
# the frozen build's are.
define eco_views
$(3)/stamps/views: $(3)/6_final.odb $(3)/6_final.spef flow/stages/views_eco.tcl flow/stages/plain_model.tcl flow/timing_model.tcl flow/$(2)/setup.tcl \
		$(FLOW_LIB) $(wildcard $(SDC_DIR)/$(2)_*.sdc) $(DERATED_LIBS) scripts/derate_liberty.py $(4) FORCE
	$$(stamp)

$(1)_VIEWS := $(addprefix $(BUILD)/views/$(1)/$(2),.lef .v _pin_order.rpt _SS.lib _TT.lib _FF.lib)

$$($(1)_VIEWS) &: $(3)/stamps/views
	$$(call view_stage,$(2),$(3),env CORNER=SS SOURCE_DIR=$(3) VIEW_DIR=$(BUILD)/views/$(1) $(5) $(OPENROAD),views_eco,views_SS)
	$$(call view_stage,$(2),$(3),env CORNER=TT SOURCE_DIR=$(3) VIEW_DIR=$(BUILD)/views/$(1) $(5) $(OPENROAD),views_eco,views_TT)
	$$(call view_stage,$(2),$(3),env CORNER=FF SOURCE_DIR=$(3) VIEW_DIR=$(BUILD)/views/$(1) $(5) $(OPENROAD),views_eco,views_FF)

$(BUILD)/views/$(1)/$(2).gds: $(3)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# TOP TIMING VIEWS
# The top's constraints set the port drivers whatever timing_views says, so its Liberty views read
# the functional constraints through flow/view_constraints, which leaves set_driving_cell out.
# The setting is private, so that it never reaches the top's own build through the stamp.
TOP_VIEW_SDC_DIR := flow/view_constraints
TOP_VIEW_SDC := $(TOP_VIEW_SDC_DIR)/dedup_top_func.sdc

$(dedup_top_VIEWS): private SDC_DIR := $(TOP_VIEW_SDC_DIR)
$(BUILD)/dedup_top/stamps/views: $(TOP_VIEW_SDC)

# VIEW SETS
# The ECO top is read with the ECO bank's views.
ECO_BANK_VIEW_DIR := $(BUILD)/views/dedup_bank_eco
ECO_BANK_VIEWS := $(ECO_BANK_VIEW_DIR)/dedup_bank.lef $(foreach corner,SS TT FF,$(ECO_BANK_VIEW_DIR)/dedup_bank_$(corner).lib)

$(eval $(call mode_views,dedup_bank,dedup_bank,$(BUILD)/dedup_bank,,))
$(eval $(call mode_views,dedup_top,dedup_top,$(BUILD)/dedup_top,$(BANK_VIEWS),))
$(eval $(call mode_views,dedup_bank_eco,dedup_bank,$(BUILD)/dedup_bank_eco,,))
$(eval $(call mode_views,dedup_top_eco,dedup_top,$(BUILD)/dedup_top_eco,$(ECO_BANK_VIEWS),BANK_VIEW_DIR=$(ECO_BANK_VIEW_DIR)))
$(eval $(call eco_views,dedup_bank_eco,dedup_bank,$(BUILD)/dedup_bank_eco,,))
$(eval $(call eco_views,dedup_top_eco,dedup_top,$(BUILD)/dedup_top_eco,$(ECO_BANK_VIEWS) $(TOP_VIEW_SDC),SDC_DIR=$(TOP_VIEW_SDC_DIR) BANK_VIEW_DIR=$(ECO_BANK_VIEW_DIR)))

bank-views: $(dedup_bank_MODE_VIEWS) $(dedup_bank_CORNER_SPEF)
top-views: $(dedup_top_MODE_VIEWS) $(dedup_top_CORNER_SPEF)
bank-eco-views: $(dedup_bank_eco_VIEWS) $(dedup_bank_eco_MODE_VIEWS) $(dedup_bank_eco_CORNER_SPEF) \
	$(BUILD)/views/dedup_bank_eco/dedup_bank.gds
top-eco-views: $(dedup_top_eco_VIEWS) $(dedup_top_eco_MODE_VIEWS) $(dedup_top_eco_CORNER_SPEF) \
	$(BUILD)/views/dedup_top_eco/dedup_top.gds
