# ECO 3 on the release 1.2 layout, on all layers
#
# The patch eco/eco3.patch is applied after eco/eco1.patch and eco/eco2.patch to a copy of the
# released sources under build/eco3/src, which is synthesized with the release's script and
# settings. The layout stage takes ECO 2's final database and changes only what the patched
# netlist changes, with the ECO 1 stage's scripts.

ECO3_PATCH ?= eco/eco3.patch
ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_SYNTH_NETLIST := $(ECO3_SYNTH_DIR)/touladi.v
ECO3_STAMP := $(ECO3_DIR)/stamps

.PHONY: eco3-src eco3-synth

eco3-src: $(ECO3_STAMP)/applied

$(ECO3_STAMP)/src: $(ECO1_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(shell find $(ECO1_SOURCES) -type f -not -name '*.pyc') FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO3_STAMP)/applied: $(ECO3_STAMP)/src
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO1_SOURCES) $(ECO3_SRC)/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO1_PATCH)
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO2_PATCH)
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO3_PATCH)
	touch $@

ECO3_RTL_SOURCES = $(ECO3_SRC)/rtl/touladi_pkg.sv $(filter-out $(ECO3_SRC)/rtl/touladi_pkg.sv,$(wildcard $(ECO3_SRC)/rtl/*.sv))

eco3-synth: $(ECO3_SYNTH_NETLIST)

$(ECO3_STAMP)/synth: $(ECO3_STAMP)/applied $(SYNTH_SDC) constraints/touladi_common.sdc tools/synth.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(wildcard $(ECO3_SRC)/rtl/*.sv $(ECO3_SRC)/rtl/*.svh)
$(ECO3_SYNTH_NETLIST): $(ECO3_STAMP)/synth
	mkdir -p $(ECO3_SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(ECO3_SYNTH_DIR)/synth.log

$(ECO3_SYNTH_NETLIST): SYNTH_DIR := $(ECO3_SYNTH_DIR)
$(ECO3_SYNTH_NETLIST): SYNTH_NETLIST := $(ECO3_SYNTH_NETLIST)
$(ECO3_SYNTH_NETLIST): RTL_DIR := $(ECO3_SRC)/rtl
$(ECO3_SYNTH_NETLIST): SYNTH_SOURCES = $(ECO3_RTL_SOURCES)

# Layout of ECO 3 on ECO 2's final database, with the ECO 1 stage's scripts
# ECO 2's netlist, database, chains and used spares are read and stamped, never made here, as
# the release's are in eco1.mk.
ECO3_FLOW_DIR := $(ECO3_DIR)/flow
ECO3_FINAL_DIR := $(ECO3_DIR)/final
ECO3_START_DB := $(ECO2_EDIT_DB)
ECO3_START_CHAINS := $(ECO2_FINAL_DIR)/scan_chains.txt
ECO3_START_SPARES := $(ECO2_FLOW_DIR)/used_spares.txt
ECO3_ALIASES := $(ECO3_FLOW_DIR)/aliases.txt
ECO3_PATCH_FILE := $(ECO3_FLOW_DIR)/patch.txt
ECO3_COUNT := $(ECO3_DIR)/eco3_count.txt
ECO3_EDIT_DB := $(ECO3_FLOW_DIR)/1_edit.odb
ECO3_ROUTE_DB := $(ECO3_FLOW_DIR)/2_route.odb
ECO3_REPAIR_DB := $(ECO3_FLOW_DIR)/3_repair.odb
ECO3_REPAIR_DEF := $(ECO3_FLOW_DIR)/repair_view/touladi.def
ECO3_CLOSE_DB := $(ECO3_FLOW_DIR)/4_close1.odb
ECO3_CHAIN_FILE := $(ECO3_FLOW_DIR)/scan_chains.txt
ECO3_USED_SPARES := $(ECO3_FLOW_DIR)/used_spares.txt
ECO3_FINAL_DEF := $(ECO3_FINAL_DIR)/touladi.def
ECO3_FINAL_NETLIST := $(ECO3_FINAL_DIR)/touladi.v
ECO3_FINAL_GDS := $(ECO3_FINAL_DIR)/touladi.gds
ECO3_SUMMARY := $(ECO3_DIR)/eco3_summary.txt
ECO3_REACH := $(ECO3_DIR)/eco3_reach.txt
ECO3_EXCEPT := $(ECO3_DIR)/eco3_except.txt
ECO3_PICTURE := $(ECO3_DIR)/eco3_layout.png

# A new logic cell takes a free spare of its own cell only this close to where the placer put it,
# about what legalisation moves a new cell anyway, so that a spare costs the path no wire
ECO3_SPARE_DISTANCE ?= 10
# Setup slack of release 1.2, which the closing round keeps
ECO3_SETUP_MARGIN ?= 0.023
# The repairs pay the most area for time that they take, where the release's price stopped them
# with copied cones far off their start registers, and keep off the start's cells and their nets,
# whose paths this extraction reads worse than the sign-off does. The closing round buffers only
# the new cells' long wires, as ECO 1's: on trials that also buffered the start's weak drivers and
# wires from 30 fF, the start's own paths lost up to 0.6 ns at sign-off.
ECO3_AREA_PER_PERIOD := 100

ECO3_ENV = ECO_PREFIX=eco3 ECO_SPARE_PATTERN='spare_*' ECO_START_SPARES=$(ECO3_START_SPARES) \
  ECO_SPARE_DISTANCE=$(ECO3_SPARE_DISTANCE) ECO_CLOSE_SLACK=$(ECO3_SETUP_MARGIN) \
  ECO_AREA_PER_PERIOD=$(ECO3_AREA_PER_PERIOD) ECO_HOLD_START=1 ECO_KEEP_CLOCK_TREE=1 ECO_STITCH_IN_TURN=1 \
  ECO1_START_DB=$(ECO3_START_DB) ECO1_START_CHAINS=$(ECO3_START_CHAINS) ECO1_PATCH_FILE=$(ECO3_PATCH_FILE) \
  ECO1_FLOW_DIR=$(ECO3_FLOW_DIR) ECO1_EDIT_DB=$(ECO3_EDIT_DB) ECO1_ROUTE_DB=$(ECO3_ROUTE_DB) \
  ECO1_REPAIR_DB=$(ECO3_REPAIR_DB) ECO1_REPAIR_DEF=$(ECO3_REPAIR_DEF) ECO1_CHAIN_FILE=$(ECO3_CHAIN_FILE) \
  CHAIN_FILE=$(ECO3_CHAIN_FILE) ECO1_FINAL_DEF=$(ECO3_FINAL_DEF) ECO1_FINAL_NETLIST=$(ECO3_FINAL_NETLIST)

# The settings above, in a file whose content changes only with them; the stamps of the layout
# stages read it, so that a changed setting redoes them
$(ECO3_STAMP)/settings: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' "spare distance $(ECO3_SPARE_DISTANCE)" "setup margin $(ECO3_SETUP_MARGIN)" \
	  "area per period $(ECO3_AREA_PER_PERIOD)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: eco3 eco3-diff eco3-count eco3-edit eco3-repair eco3-close eco3-gds eco3-summary eco3-reach eco3-except

eco3: $(ECO3_FINAL_GDS) $(ECO3_SUMMARY) $(ECO3_REACH)
eco3-diff: $(ECO3_PATCH_FILE)
eco3-count: $(ECO3_COUNT)
eco3-edit: $(ECO3_ROUTE_DB)
eco3-repair: $(ECO3_REPAIR_DEF)
eco3-close: $(ECO3_FINAL_DEF)
eco3-gds: $(ECO3_FINAL_GDS)
eco3-summary: $(ECO3_SUMMARY)
eco3-reach: $(ECO3_REACH)
eco3-except: $(ECO3_EXCEPT)

# Registers whose next state the patch changes, and the cones to copy
# ECO 2 made its MAINS_AXIS flops from spares, so the database knows them by the spares' names.
$(ECO3_STAMP)/diff: $(ECO3_SYNTH_NETLIST) scripts/eco1_diff.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO2_SYNTH_NETLIST) $(ECO3_START_SPARES)
$(ECO3_PATCH_FILE): $(ECO3_STAMP)/diff
	mkdir -p $(ECO3_FLOW_DIR)
	echo "# Generated by flow/eco3.mk from $(ECO3_START_SPARES)" > $(ECO3_ALIASES)
	sed -nE 's/^(spare_\S+) eco2_axis_([0-9]+)$$/u_core.u_regs.mains_axis[\2] \1/p' $(ECO3_START_SPARES) >> $(ECO3_ALIASES)
	test $$(grep -c mains_axis $(ECO3_ALIASES)) -eq 2
	python3 scripts/eco1_diff.py --release $(ECO2_SYNTH_NETLIST) --patched $(ECO3_SYNTH_NETLIST) \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) --liberty $(STDCELL_SLOW_LIB) \
	  --prefix eco3_ --aliases $(ECO3_ALIASES) --out $@ --unproven $(ECO3_FLOW_DIR)/unproven.txt 2>&1 \
	  | tee $(ECO3_FLOW_DIR)/0_diff.log

# The difference by cell function against the free spares in reach, and the decision
# The stage goes on only on all layers; a change that fits the spares is made in metal only.
$(ECO3_COUNT): $(ECO3_PATCH_FILE) scripts/eco3_count.py
	python3 scripts/eco3_count.py --release $(ECO2_SYNTH_NETLIST) --patched $(ECO3_SYNTH_NETLIST) \
	  --patch $(ECO3_PATCH_FILE) --layout $(ECO2_FINAL_NETLIST) --def $(ECO2_FINAL_DEF) --used $(ECO3_START_SPARES) \
	  --plan $(SPARES_DIR)/plan_summary.txt --lef $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) \
	  --out $@.new || { status=$$?; [ $$status -eq 3 ] && echo "ECO 3 fits the spares: make it in metal only"; exit 1; }
	mv $@.new $@

# Cone copy, sweep, placement, clocks, chains and routing on ECO 2's database
$(ECO3_STAMP)/edit: $(ECO3_PATCH_FILE) $(ECO3_COUNT) $(ECO3_STAMP)/settings flow/eco1/edit.tcl flow/read_corners.tcl \
  flow/dont_use.tcl flow/settings.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO3_START_DB) $(ECO3_START_CHAINS) $(ECO3_START_SPARES)
$(ECO3_EDIT_DB) $(ECO3_ROUTE_DB) $(ECO3_CHAIN_FILE) &: $(ECO3_STAMP)/edit
	$(ECO3_ENV) $(LAYOUT) -log $(ECO3_FLOW_DIR)/1_edit.log flow/eco1/edit.tcl

# Patterns of the frozen table's except list, for signoff/touladi_eco3.toml
# They follow the edit and are written into the configuration before the closing round, whose
# sign-off run stamps that file.
$(ECO3_EXCEPT): $(ECO3_ROUTE_DB) scripts/eco1_except.py
	python3 scripts/eco1_except.py $(ECO2_FINAL_DEF) $(ECO3_FLOW_DIR)/removed_cells.txt $(ECO3_PATCH_FILE) \
	  $(ECO3_FLOW_DIR)/added_cells.txt eco3 toml > $@

# First timing repair and fill, on this tool's extraction
$(ECO3_STAMP)/repair: $(ECO3_ROUTE_DB) $(ECO3_CHAIN_FILE) $(ECO3_STAMP)/settings flow/eco1/repair.tcl flow/read_corners.tcl \
  flow/reports.tcl flow/dont_use.tcl flow/settings.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO3_REPAIR_DB) $(ECO3_REPAIR_DEF) &: $(ECO3_STAMP)/repair
	mkdir -p $(dir $(ECO3_REPAIR_DEF))
	$(ECO3_ENV) $(LAYOUT) -log $(ECO3_FLOW_DIR)/3_repair.log flow/eco1/repair.tcl

# Closing round on the sign-off's own parasitics, as ECO 1's
$(eval $(call eco1_close_round,ECO3,signoff/touladi_eco3.toml,1,$(ECO3_REPAIR_DB),$(ECO3_REPAIR_DEF),$(ECO3_CLOSE_DB),$(ECO3_FINAL_DEF),$(ECO3_FLOW_DIR)/4_close1.log,$(ECO3_FINAL_NETLIST)))
$(ECO3_STAMP)/close1: $(ECO3_STAMP)/settings

$(ECO3_FINAL_DIR)/scan_chains.txt: $(ECO3_FINAL_DEF)
	cp $(ECO3_CHAIN_FILE) $@

# GDS by the release's recipe
$(ECO3_STAMP)/gds: $(ECO3_FINAL_DEF) flow/gds_merge.py flow/gds_fill.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO3_FINAL_GDS): $(ECO3_STAMP)/gds
	$(make_gds)

$(ECO3_FINAL_GDS): FLOW_DIR := $(ECO3_FLOW_DIR)
$(ECO3_FINAL_GDS): FINAL_DEF := $(ECO3_FINAL_DEF)
$(ECO3_FINAL_GDS): FINAL_GDS := $(ECO3_FINAL_GDS)
$(ECO3_FINAL_GDS): MERGED_GDS := $(ECO3_FLOW_DIR)/10_merged.gds
$(ECO3_FINAL_GDS): DIE_SIZE := $(ECO3_FLOW_DIR)/die.txt
$(ECO3_FINAL_GDS): SEALED_GDS := $(ECO3_FLOW_DIR)/10_sealed.gds
$(ECO3_FINAL_GDS): FILLED_GDS := $(ECO3_FLOW_DIR)/10_filled.gds

# Figures of the ECO against release 1.2
$(ECO3_SUMMARY): $(ECO3_FINAL_DEF) $(ECO3_FINAL_DIR)/scan_chains.txt scripts/eco1_summary.py
	python3 scripts/eco1_summary.py --start $(ECO2_FINAL_DEF) --final $(ECO3_FINAL_DEF) --flow $(ECO3_FLOW_DIR) \
	  --chains $(ECO3_CHAIN_FILE) --added $(ECO3_DIR)/eco3_added.txt --title "ECO 3 on the release 1.2 layout" \
	  --label ECO3 --spares $(ECO3_FLOW_DIR)/spares_taken.txt --used $(ECO3_USED_SPARES) \
	  --reasons $(ECO3_FLOW_DIR)/removed_reasons.txt --out $@

# Reach of the free spares: the plan as placed, release 1.2 and the ECO
$(ECO3_REACH): $(ECO3_FINAL_DEF) scripts/spare_reach.py
	python3 scripts/spare_reach.py --plan $(SPARES_DIR)/plan_summary.txt --lef $(STDCELL_LEF) \
	  --layout "spare base" $(SPARES_FINAL_DEF) none --layout "release 1.2" $(ECO2_FINAL_DEF) $(ECO3_START_SPARES) \
	  --layout "ECO 3" $(ECO3_FINAL_DEF) $(ECO3_USED_SPARES) --out $@

# Picture of the final layout with the added cells and the spares taken picked out
eco3-picture: $(ECO3_SUMMARY)
	PICTURE_DEF=$(ECO3_FINAL_DEF) PICTURE_PNG=$(ECO3_PICTURE) PICTURE_HIGHLIGHT=$(ECO3_DIR)/eco3_added.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/eco1/picture.tcl

# The project's checks and the hand-off views on the layout of the ECO; the utilization and
# hold-buffer checks count the spares in use after the stage, ECO 2's that it kept and its own
ECO3_LAYOUT_VARS = HANDOFF_DB=$(ECO3_CLOSE_DB) HANDOFF_DEF=$(ECO3_FINAL_DEF) HANDOFF_GDS_IN=$(ECO3_FINAL_GDS) \
  SIGNOFF_DIR=build/signoff/touladi_eco3
ECO3_CHECK_VARS = CHECK_NETLIST_DB=$(ECO3_CLOSE_DB) CHECK_ROUTE_DB=$(ECO3_CLOSE_DB) CHECK_CHAINS=$(ECO3_CHAIN_FILE) \
  CHAIN_HANDOFF=$(ECO3_FINAL_DIR)/scan_chains.txt CHECKS_DIR=$(ECO3_DIR)/checks USED_SPARES=$(ECO3_USED_SPARES)

.PHONY: eco3-checks eco3-picture
# A check that ECO 3 misses and that stands in signoff/pending as eco3-checks:NAME runs too, and
# its miss is reported as open; the row must be there, or the miss fails the target
ECO3_OPEN_CHECKS := utilization
eco3-checks:
	@status=0; \
	$(MAKE) -k --no-print-directory $(filter-out $(ECO3_OPEN_CHECKS),scan-shift reset-x utilization chain-order \
	  hold-buffers stagger shift-ir) $(ECO3_CHECK_VARS) || status=1; \
	for check in $(ECO3_OPEN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO3_CHECK_VARS); then continue; fi; \
	  if grep -q "^eco3-checks:$$check " signoff/pending; then echo "$$check: open, listed in signoff/pending"; \
	  else echo "$$check: FAIL, and no eco3-checks:$$check row in signoff/pending"; status=1; fi; \
	done; exit $$status

# Bad cases of the decision and of the reach measurement
# The count must stop the stage where the netlists do not differ, and the reach must fail a
# layout that has no free inverter left.
.PHONY: test-eco3-count test-spare-reach
test-eco3-count:
	@mkdir -p $(ECO3_DIR)/cases
	@status=0; python3 scripts/eco3_count.py --release $(ECO2_SYNTH_NETLIST) --patched $(ECO2_SYNTH_NETLIST) \
	  --patch tests/cases/eco3_count_bad/patch.txt --layout $(ECO2_FINAL_NETLIST) --def $(ECO2_FINAL_DEF) \
	  --used $(ECO3_START_SPARES) --plan $(SPARES_DIR)/plan_summary.txt \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) --out $(ECO3_DIR)/cases/count.txt \
	  > $(ECO3_DIR)/cases/count.log || status=$$?; grep '^decision' $(ECO3_DIR)/cases/count.log; \
	  if [ $$status -eq 3 ] && grep -q '^decision: metal only' $(ECO3_DIR)/cases/count.log; then \
	  echo "$@: PASS, the bad case failed"; else echo "$@: FAIL, the bad case was not caught"; exit 1; fi

test-spare-reach:
	@mkdir -p $(ECO3_DIR)/cases
	@cat $(ECO3_START_SPARES) > $(ECO3_DIR)/cases/used_all_inverters.txt
	@awk -f tests/cases/spare_reach_bad/all_inverters.awk $(ECO2_FINAL_DEF) >> $(ECO3_DIR)/cases/used_all_inverters.txt
	@python3 scripts/spare_reach.py --plan $(SPARES_DIR)/plan_summary.txt --lef $(STDCELL_LEF) \
	  --layout "spare base" $(SPARES_FINAL_DEF) none \
	  --layout "no inverter" $(ECO2_FINAL_DEF) $(ECO3_DIR)/cases/used_all_inverters.txt \
	  --out $(ECO3_DIR)/cases/reach.txt > $(ECO3_DIR)/cases/reach.log
	@grep '^spare reach on no inverter' $(ECO3_DIR)/cases/reach.log
	@if grep -q '^spare reach on no inverter .*does not serve.*beyond reach of a free inverter' $(ECO3_DIR)/cases/reach.log; then \
	  echo "$@: PASS, the bad case failed"; else echo "$@: FAIL, the bad case was not caught"; exit 1; fi

# The carrier runs of the top-level bench on the patched copy, for a host that writes 0x00D5 once
# at the release and the loop's gears do the rest
.PHONY: eco3-carrier-runs
ECO3_CARRIER_PROCEDURE ?= +comb_cfg1=00D5 +comb_ms1=1 +acquire_ms=2100
eco3-carrier-runs: eco3-src
	$(MAKE) --no-print-directory carrier-runs CARRIER_DESIGN=eco/eco3_design.json CARRIER_DIR=$(ECO3_DIR)/carrier \
	  CARRIER_PROCEDURE="$(ECO3_CARRIER_PROCEDURE)"

