# KIT UPDATE ECO
# The bank takes the kit update on a copy of its signed-off database, in a build of its own under
# $(BUILD)/dedup_bank_eco, which also holds the stage's log, so that the signed-off build is only
# read. The stage starts from the SPEF that the kit-update measurement extracted with the updated
# rules, written beside its report.
.PHONY: bank-eco

bank-eco: $(BUILD)/dedup_bank_eco/6_final.odb $(BUILD)/dedup_bank_eco/6_final.gds

$(BUILD)/dedup_bank_eco/stamps/kit_eco: $(BUILD)/dedup_bank/6_final.odb $(BUILD)/dedup_bank/reports/kit_update.rpt \
		$(BUILD)/kit_update/rcx_patterns.rules flow/stages/kit_eco.tcl flow/dedup_bank/eco.tcl flow/dedup_bank/clock.tcl \
		flow/dedup_bank/setup.tcl $(FLOW_LIB) $(wildcard $(SDC_DIR)/dedup_bank_*.sdc) FORCE
	$(stamp)

$(BUILD)/dedup_bank_eco/6_final.odb $(BUILD)/dedup_bank_eco/6_final.def $(BUILD)/dedup_bank_eco/6_final.v \
		$(BUILD)/dedup_bank_eco/6_final.spef $(BUILD)/dedup_bank_eco/6_final.sdc &: \
		$(BUILD)/dedup_bank_eco/stamps/kit_eco
	@mkdir -p $(BUILD)/dedup_bank_eco/logs
	@echo "dedup_bank_eco: kit_eco"
	@BLOCK=dedup_bank $(TIMED) -o $(BUILD)/dedup_bank_eco/logs/kit_eco.time $(OPENROAD) flow/stages/kit_eco.tcl \
		> $(BUILD)/dedup_bank_eco/logs/kit_eco.log 2>&1 \
		|| { tail -40 $(BUILD)/dedup_bank_eco/logs/kit_eco.log; echo "dedup_bank_eco: kit_eco failed, see $(BUILD)/dedup_bank_eco/logs/kit_eco.log"; exit 1; }
	@echo "dedup_bank_eco: kit_eco done in $$(cat $(BUILD)/dedup_bank_eco/logs/kit_eco.time)"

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

# The top takes the kit update on a copy of its signed-off database, with the eight banks' post-ECO
# views in place of the frozen ones (same outline and pins) and its log under
# $(BUILD)/dedup_top_eco. The stage also reads the frozen views, since it delays the top's own
# registers by what the banks' clock insertion gained in their ECO.
.PHONY: top-eco

TOP_ECO_BANK_VIEW_DIR := $(BUILD)/views/dedup_bank_eco
TOP_ECO_BANK_VIEWS := $(addprefix $(TOP_ECO_BANK_VIEW_DIR)/dedup_bank,.lef _SS.lib _TT.lib _FF.lib .gds .v)
TOP_ECO_BANK_SPEF := $(TOP_ECO_BANK_VIEW_DIR)/dedup_bank_SS.spef
# Flat rounds of the top's ECO: flat timing of the ECO top over the ECO banks at most this many times,
# and the flat pass between them, for paths under the margin (ps, the top's setup margin).
TOP_ECO_FLAT_ROUNDS := 4
TOP_ECO_FLAT_MARGIN := 10

# The ECO bank's views (make bank-eco-views) are hashed into the top's stamps but are not
# prerequisites. As prerequisites, make would check the bank's ECO build behind them, whose stamp
# hashes the stage script that both levels share, and run the bank's ECO again after any change
# to that script. The SPEF, which the flat rounds read, is hashed without its *DATE line, which
# changes each time the bank's stage writes it, also when nothing else does.
define eco_bank_stamp
	@for file in $(TOP_ECO_BANK_VIEWS) $(TOP_ECO_BANK_SPEF); do \
		[ -f $$file ] || { echo "dedup_top_eco: $$file is missing, run make bank-eco-views first"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^) $(TOP_ECO_BANK_VIEWS)); \
		grep -v '^\*DATE ' $(TOP_ECO_BANK_SPEF) | sha256sum | sed 's|-$$|$(TOP_ECO_BANK_SPEF) without its date|'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

top-eco: $(BUILD)/dedup_top_eco/6_final.odb $(BUILD)/dedup_top_eco/6_final.gds

$(BUILD)/dedup_top_eco/stamps/kit_eco: $(BUILD)/dedup_top/6_final.odb $(BUILD)/dedup_top/reports/kit_update.rpt \
		$(BUILD)/kit_update/rcx_patterns.rules $(BANK_VIEWS) flow/stages/kit_eco.tcl flow/dedup_top/eco.tcl \
		flow/dedup_top/clock.tcl flow/dedup_top/setup.tcl $(FLOW_LIB) $(wildcard $(SDC_DIR)/dedup_top_*.sdc) \
		scripts/flat_timing.tcl FORCE
	$(eco_bank_stamp)

# A run that stops with status 3 met a pin without an access point in detailed routing and wrote
# that net down, and the next run routes the net again from the start. The first run starts with
# no such list. Status 4 asks for the stage's Vt pass on extracted timing, each round a session
# of its own, and status 5 for its hold pass on extracted timing, which asks for itself again with
# status 5 while hold at FF is under 0 ps after its own route (three passes at most, and the stage
# fails on a fourth request); the hold pass stops with status 3 in the same way as the main run,
# with a list of its own, and is run again. Last, the respace pass routes again the nets that the
# block lists in eco_respace (flow/dedup_top/eco.tcl) with the clock wires' neighbouring tracks
# obstructed, and does nothing where the list is empty. Between the Vt and hold passes, the flat
# rounds: scripts/flat_timing.tcl times the ECO top over the ECO banks' netlist and parasitics
# (func at SS), writes the output pins of the top's cells on the paths under the margin, and the
# stage's flat pass (KIT_ECO_PASS=flat) takes those cells one Vt faster; a session that writes no
# pin list stops the stage, an empty list ends the rounds.
$(BUILD)/dedup_top_eco/6_final.odb $(BUILD)/dedup_top_eco/6_final.def $(BUILD)/dedup_top_eco/6_final.v \
		$(BUILD)/dedup_top_eco/6_final.spef $(BUILD)/dedup_top_eco/6_final.sdc &: \
		$(BUILD)/dedup_top_eco/stamps/kit_eco
	@mkdir -p $(BUILD)/dedup_top_eco/logs
	@rm -f $(BUILD)/dedup_top_eco/reports/6_kit_eco_access_nets.txt
	@log=$(BUILD)/dedup_top_eco/logs/kit_eco.log; \
	for attempt in 1 2 3; do \
		echo "dedup_top_eco: kit_eco, run $$attempt"; \
		BLOCK=dedup_top BANK_VIEW_DIR=$(TOP_ECO_BANK_VIEW_DIR) FROZEN_BANK_VIEW_DIR=$(BANK_VIEW_DIR) \
			$(TIMED) -o $(BUILD)/dedup_top_eco/logs/kit_eco.time $(OPENROAD) flow/stages/kit_eco.tcl \
			> $$log 2>&1; \
		status=$$?; \
		[ $$status -eq 3 ] || break; \
		mv $$log $(BUILD)/dedup_top_eco/logs/kit_eco_run$$attempt.log; \
	done; \
	for round in 1 2 3 4; do \
		[ $$status -eq 4 ] || break; \
		echo "dedup_top_eco: kit_eco, Vt round $$round"; \
		log=$(BUILD)/dedup_top_eco/logs/kit_eco_vt$$round.log; \
		BLOCK=dedup_top BANK_VIEW_DIR=$(TOP_ECO_BANK_VIEW_DIR) KIT_ECO_PASS=vt KIT_ECO_ROUND=$$round \
			$(TIMED) -o $(BUILD)/dedup_top_eco/logs/kit_eco_vt$$round.time $(OPENROAD) flow/stages/kit_eco.tcl \
			> $$log 2>&1; \
		status=$$?; \
	done; \
	round=1; \
	while [ $$status -eq 0 -o $$status -eq 5 ] && [ $$round -le $(TOP_ECO_FLAT_ROUNDS) ]; do \
		flat=$(BUILD)/dedup_top_eco/flat/round$$round; \
		rm -rf $$flat; mkdir -p $$flat; \
		echo "dedup_top_eco: kit_eco, flat timing $$round"; \
		FLAT_MODES=func FLAT_CORNERS=SS FLAT_NETLIST=$(BUILD)/dedup_top_eco/6_final.v \
			FLAT_BANK_NETLIST=$(TOP_ECO_BANK_VIEW_DIR)/dedup_bank.v FLAT_SPEF=$(BUILD)/dedup_top_eco/6_final.spef \
			FLAT_BANK_SPEF=$(TOP_ECO_BANK_VIEW_DIR)/dedup_bank_CORNER.spef FLAT_WORK=$$flat \
			FLAT_SETUP_PINS=$$flat/pins.txt FLAT_SETUP_MARGIN=$(TOP_ECO_FLAT_MARGIN) \
			sta -no_init -exit scripts/flat_timing.tcl > $$flat/flat_timing.log 2>&1; \
		grep -h "^FIGURE flat_setup\|^setup paths under" $$flat/func_SS.log; \
		if [ ! -f $$flat/pins.txt ]; then status=1; log=$$flat/func_SS.log; break; fi; \
		[ -s $$flat/pins.txt ] || break; \
		[ $$round -lt $(TOP_ECO_FLAT_ROUNDS) ] || { echo "dedup_top_eco: flat setup still under the margin after the last flat round"; break; }; \
		echo "dedup_top_eco: kit_eco, flat round $$round"; \
		log=$(BUILD)/dedup_top_eco/logs/kit_eco_flat$$round.log; \
		BLOCK=dedup_top BANK_VIEW_DIR=$(TOP_ECO_BANK_VIEW_DIR) KIT_ECO_PASS=flat KIT_ECO_ROUND=$$round \
			FLAT_SETUP_PINS=$$flat/pins.txt \
			$(TIMED) -o $(BUILD)/dedup_top_eco/logs/kit_eco_flat$$round.time $(OPENROAD) flow/stages/kit_eco.tcl \
			> $$log 2>&1; \
		status=$$?; \
		round=$$((round + 1)); \
	done; \
	for pass in 1 2 3; do \
		[ $$status -eq 5 ] || break; \
		rm -f $(BUILD)/dedup_top_eco/reports/6_kit_eco_hold_access_nets.txt; \
		for attempt in 1 2 3; do \
			echo "dedup_top_eco: kit_eco, hold pass $$pass, run $$attempt"; \
			log=$(BUILD)/dedup_top_eco/logs/kit_eco_hold$$pass.log; \
			BLOCK=dedup_top BANK_VIEW_DIR=$(TOP_ECO_BANK_VIEW_DIR) KIT_ECO_PASS=hold \
				$(TIMED) -o $(BUILD)/dedup_top_eco/logs/kit_eco_hold$$pass.time $(OPENROAD) flow/stages/kit_eco.tcl \
				> $$log 2>&1; \
			status=$$?; \
			[ $$status -eq 3 ] || break; \
			mv $$log $(BUILD)/dedup_top_eco/logs/kit_eco_hold$${pass}_run$$attempt.log; \
		done; \
	done; \
	[ $$status -ne 5 ] || echo "dedup_top_eco: hold at FF still under 0 ps after the third hold pass"; \
	if [ $$status -eq 0 ]; then \
		echo "dedup_top_eco: kit_eco, respace pass"; \
		log=$(BUILD)/dedup_top_eco/logs/kit_eco_respace.log; \
		BLOCK=dedup_top BANK_VIEW_DIR=$(TOP_ECO_BANK_VIEW_DIR) KIT_ECO_PASS=respace \
			$(TIMED) -o $(BUILD)/dedup_top_eco/logs/kit_eco_respace.time $(OPENROAD) flow/stages/kit_eco.tcl \
			> $$log 2>&1; \
		status=$$?; \
	fi; \
	[ $$status -eq 0 ] \
		|| { tail -40 $$log; echo "dedup_top_eco: kit_eco failed, see $$log"; exit 1; }
	@echo "dedup_top_eco: kit_eco done in $$(cat $(BUILD)/dedup_top_eco/logs/kit_eco.time)"

$(BUILD)/dedup_top_eco/stamps/gds: $(BUILD)/dedup_top_eco/6_final.def flow/stages/gds.py FORCE
	$(eco_bank_stamp)

$(BUILD)/dedup_top_eco/6_final.gds: $(BUILD)/dedup_top_eco/stamps/gds
	@mkdir -p $(BUILD)/dedup_top_eco/logs
	@echo "dedup_top_eco: gds"
	@$(TIMED) -o $(BUILD)/dedup_top_eco/logs/gds.time $(KLAYOUT) -rd design=dedup_top \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(BUILD)/dedup_top_eco/6_final.def \
		-rd out_file=$@ -rd black_boxes='fakeram.*' \
		-rd lef_files="$(abspath $(KIT_LEFS) $(TOP_ECO_BANK_VIEW_DIR)/dedup_bank.lef)" \
		-rd gds_files="$(KIT_GDS) $(TOP_ECO_BANK_VIEW_DIR)/dedup_bank.gds" \
		-r flow/stages/gds.py > $(BUILD)/dedup_top_eco/logs/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/dedup_top_eco/logs/gds.log; echo "dedup_top_eco: gds failed, see $(BUILD)/dedup_top_eco/logs/gds.log"; rm -f $@; exit 1; }
	@echo "dedup_top_eco: gds done in $$(cat $(BUILD)/dedup_top_eco/logs/gds.time)"
