# KIT UPDATE ECO
# The bank takes the kit update on a copy of its signed-off database, in a build of its own under
# $(BUILD)/dedup_bank_eco. The stage starts from the SPEF that the kit-update measurement
# extracted with the updated rules, written beside its report.
.PHONY: bank-eco

bank-eco: $(BUILD)/dedup_bank_eco/6_final.odb $(BUILD)/dedup_bank_eco/6_final.gds

$(BUILD)/dedup_bank_eco/stamps/kit_eco: $(BUILD)/dedup_bank/6_final.odb $(BUILD)/dedup_bank/reports/kit_update.rpt \
		$(BUILD)/kit_update/rcx_patterns.rules flow/stages/kit_eco.tcl flow/dedup_bank/eco.tcl flow/dedup_bank/clock.tcl \
		flow/dedup_bank/setup.tcl $(FLOW_LIB) $(wildcard $(SDC_DIR)/dedup_bank_*.sdc) FORCE
	$(stamp)

$(BUILD)/dedup_bank_eco/6_final.odb $(BUILD)/dedup_bank_eco/6_final.def $(BUILD)/dedup_bank_eco/6_final.v \
		$(BUILD)/dedup_bank_eco/6_final.spef $(BUILD)/dedup_bank_eco/6_final.sdc &: \
		$(BUILD)/dedup_bank_eco/stamps/kit_eco
	$(call run_stage,dedup_bank,$(OPENROAD),kit_eco)

$(BUILD)/dedup_bank_eco/stamps/gds: $(BUILD)/dedup_bank_eco/6_final.def flow/stages/gds.py FORCE
	$(stamp)

$(BUILD)/dedup_bank_eco/6_final.gds: $(BUILD)/dedup_bank_eco/stamps/gds
	@mkdir -p $(BUILD)/dedup_bank_eco/logs
	@echo "dedup_bank_eco: gds"
	@$(TIMED) -o $(BUILD)/dedup_bank_eco/logs/gds.time $(KLAYOUT) -rd design=dedup_bank \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(BUILD)/dedup_bank_eco/6_final.def \
		-rd out_file=$@ -rd black_boxes='fakeram.*' -rd lef_files="$(abspath $(KIT_LEFS))" -rd gds_files="$(KIT_GDS)" \
		-r flow/stages/gds.py > $(BUILD)/dedup_bank_eco/logs/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/dedup_bank_eco/logs/gds.log; echo "dedup_bank_eco: gds failed, see $(BUILD)/dedup_bank_eco/logs/gds.log"; rm -f $@; exit 1; }
	@echo "dedup_bank_eco: gds done in $$(cat $(BUILD)/dedup_bank_eco/logs/gds.time)"
