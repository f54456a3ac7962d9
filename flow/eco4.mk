# ECO 4 on the ECO 3 layout, on all layers
#
# The patch eco/eco4.patch is applied after eco/eco1.patch, eco/eco2.patch and eco/eco3.patch to a copy of the
# released sources under build/eco4/src, which is synthesized with the release's script and
# settings. The layout stage takes ECO 3's final database and changes only what the patched
# netlist changes, with the ECO 1 stage's scripts.

ECO4_PATCH ?= eco/eco4.patch
ECO4_DIR := build/eco4
ECO4_SRC := $(ECO4_DIR)/src
ECO4_SYNTH_DIR := $(ECO4_DIR)/synth
ECO4_SYNTH_NETLIST := $(ECO4_SYNTH_DIR)/touladi.v
ECO4_STAMP := $(ECO4_DIR)/stamps

.PHONY: eco4-src eco4-synth

eco4-src: $(ECO4_STAMP)/applied

$(ECO4_STAMP)/src: $(ECO1_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(ECO4_PATCH) $(shell find $(ECO1_SOURCES) -type f -not -name '*.pyc') FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO4_STAMP)/applied: $(ECO4_STAMP)/src
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO1_SOURCES) $(ECO4_SRC)/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO4_SRC) < $(ECO1_PATCH)
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO4_SRC) < $(ECO2_PATCH)
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO4_SRC) < $(ECO3_PATCH)
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO4_SRC) < $(ECO4_PATCH)
	touch $@

ECO4_RTL_SOURCES = $(ECO4_SRC)/rtl/touladi_pkg.sv $(filter-out $(ECO4_SRC)/rtl/touladi_pkg.sv,$(wildcard $(ECO4_SRC)/rtl/*.sv))

eco4-synth: $(ECO4_SYNTH_NETLIST)

$(ECO4_STAMP)/synth: $(ECO4_STAMP)/applied $(SYNTH_SDC) constraints/touladi_common.sdc tools/synth.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(wildcard $(ECO4_SRC)/rtl/*.sv $(ECO4_SRC)/rtl/*.svh)
$(ECO4_SYNTH_NETLIST): $(ECO4_STAMP)/synth
	mkdir -p $(ECO4_SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(ECO4_SYNTH_DIR)/synth.log

$(ECO4_SYNTH_NETLIST): SYNTH_DIR := $(ECO4_SYNTH_DIR)
$(ECO4_SYNTH_NETLIST): SYNTH_NETLIST := $(ECO4_SYNTH_NETLIST)
$(ECO4_SYNTH_NETLIST): RTL_DIR := $(ECO4_SRC)/rtl
$(ECO4_SYNTH_NETLIST): SYNTH_SOURCES = $(ECO4_RTL_SOURCES)

# Layout of ECO 4 on ECO 3's final database, with the ECO 1 stage's scripts
# ECO 3's netlist, database, chains and used spares are read and stamped, never made here, as
# the release's are in eco1.mk.
ECO4_FLOW_DIR := $(ECO4_DIR)/flow
ECO4_FINAL_DIR := $(ECO4_DIR)/final
ECO4_START_DB := $(ECO3_CLOSE_DB)
ECO4_START_CHAINS := $(ECO3_FINAL_DIR)/scan_chains.txt
ECO4_START_SPARES := $(ECO3_USED_SPARES)
ECO4_ALIASES := $(ECO4_FLOW_DIR)/aliases.txt
ECO4_PATCH_FILE := $(ECO4_FLOW_DIR)/patch.txt
ECO4_COUNT := $(ECO4_DIR)/eco4_count.txt
ECO4_EDIT_DB := $(ECO4_FLOW_DIR)/1_edit.odb
ECO4_ROUTE_DB := $(ECO4_FLOW_DIR)/2_route.odb
ECO4_REPAIR_DB := $(ECO4_FLOW_DIR)/3_repair.odb
ECO4_REPAIR_DEF := $(ECO4_FLOW_DIR)/repair_view/touladi.def
ECO4_CLOSE_DB := $(ECO4_FLOW_DIR)/4_close1.odb
ECO4_CHAIN_FILE := $(ECO4_FLOW_DIR)/scan_chains.txt
ECO4_USED_SPARES := $(ECO4_FLOW_DIR)/used_spares.txt
ECO4_FINAL_DEF := $(ECO4_FINAL_DIR)/touladi.def
ECO4_FINAL_NETLIST := $(ECO4_FINAL_DIR)/touladi.v
ECO4_FINAL_GDS := $(ECO4_FINAL_DIR)/touladi.gds
ECO4_SUMMARY := $(ECO4_DIR)/eco4_summary.txt
ECO4_REACH := $(ECO4_DIR)/eco4_reach.txt
ECO4_EXCEPT := $(ECO4_DIR)/eco4_except.txt
ECO4_PICTURE := $(ECO4_DIR)/eco4_layout.png

# A new logic cell takes a free spare of its own cell only this close to where the placer put it,
# about what legalisation moves a new cell anyway, so that a spare costs the path no wire
ECO4_SPARE_DISTANCE ?= 10
# Setup slack of release 1.2, which the closing round keeps, as ECO 3's did
ECO4_SETUP_MARGIN ?= 0.023
# The repairs pay the most area for time that they take, where the release's price stopped them
# with copied cones far off their start registers, and keep off the start's cells and their nets,
# whose paths this extraction reads worse than the sign-off does. The closing round buffers only
# the new cells' long wires, as ECO 1's: on trials that also buffered the start's weak drivers and
# wires from 30 fF, the start's own paths lost up to 0.6 ns at sign-off.
ECO4_AREA_PER_PERIOD := 100
# The die around the comb cancellers is full of ECO 3's cells. At ECO 3's target density of 0.75
# the placer took ECO 4's copied cones 141 um from their neighbours on average and 300 um and more
# out of the comb channels, and the routed layout missed setup by 4.4 ns on the Y comb (run e15),
# so the new cells may pack closer into the holes that the removed cells leave.
ECO4_PLACE_DENSITY ?= 0.85

ECO4_ENV = ECO_PREFIX=eco4 ECO_SPARE_PATTERN='spare_*' ECO_START_SPARES=$(ECO4_START_SPARES) \
  ECO_SPARE_DISTANCE=$(ECO4_SPARE_DISTANCE) ECO_CLOSE_SLACK=$(ECO4_SETUP_MARGIN) \
  ECO_AREA_PER_PERIOD=$(ECO4_AREA_PER_PERIOD) ECO_PLACE_DENSITY=$(ECO4_PLACE_DENSITY) ECO_HOLD_START=1 ECO_KEEP_CLOCK_TREE=1 ECO_STITCH_IN_TURN=1 \
  ECO1_START_DB=$(ECO4_START_DB) ECO1_START_CHAINS=$(ECO4_START_CHAINS) ECO1_PATCH_FILE=$(ECO4_PATCH_FILE) \
  ECO1_FLOW_DIR=$(ECO4_FLOW_DIR) ECO1_EDIT_DB=$(ECO4_EDIT_DB) ECO1_ROUTE_DB=$(ECO4_ROUTE_DB) \
  ECO1_REPAIR_DB=$(ECO4_REPAIR_DB) ECO1_REPAIR_DEF=$(ECO4_REPAIR_DEF) ECO1_CHAIN_FILE=$(ECO4_CHAIN_FILE) \
  CHAIN_FILE=$(ECO4_CHAIN_FILE) ECO1_FINAL_DEF=$(ECO4_FINAL_DEF) ECO1_FINAL_NETLIST=$(ECO4_FINAL_NETLIST)

# The settings above, in a file whose content changes only with them; the stamps of the layout
# stages read it, so that a changed setting redoes them
$(ECO4_STAMP)/settings: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' "spare distance $(ECO4_SPARE_DISTANCE)" "setup margin $(ECO4_SETUP_MARGIN)" \
	  "area per period $(ECO4_AREA_PER_PERIOD)" "place density $(ECO4_PLACE_DENSITY)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: eco4 eco4-diff eco4-count eco4-edit eco4-repair eco4-close eco4-gds eco4-summary eco4-reach eco4-except

eco4: $(ECO4_FINAL_GDS) $(ECO4_SUMMARY) $(ECO4_REACH)
eco4-diff: $(ECO4_PATCH_FILE)
eco4-count: $(ECO4_COUNT)
eco4-edit: $(ECO4_ROUTE_DB)
eco4-repair: $(ECO4_REPAIR_DEF)
eco4-close: $(ECO4_FINAL_DEF)
eco4-gds: $(ECO4_FINAL_GDS)
eco4-summary: $(ECO4_SUMMARY)
eco4-reach: $(ECO4_REACH)
eco4-except: $(ECO4_EXCEPT)

# Registers whose next state the patch changes, and the cones to copy
# ECO 2 made its MAINS_AXIS flops from spares, so the database knows them by the spares' names.
# ECO 3 kept them, and its own spares hold only combinational cells.
$(ECO4_STAMP)/diff: $(ECO4_SYNTH_NETLIST) scripts/eco1_diff.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO3_SYNTH_NETLIST) $(ECO4_START_SPARES)
$(ECO4_PATCH_FILE): $(ECO4_STAMP)/diff
	mkdir -p $(ECO4_FLOW_DIR)
	echo "# Generated by flow/eco4.mk from $(ECO4_START_SPARES)" > $(ECO4_ALIASES)
	sed -nE 's/^(spare_\S+) eco2_axis_([0-9]+)$$/u_core.u_regs.mains_axis[\2] \1/p' $(ECO4_START_SPARES) >> $(ECO4_ALIASES)
	test $$(grep -c mains_axis $(ECO4_ALIASES)) -eq 2
	python3 scripts/eco1_diff.py --release $(ECO3_SYNTH_NETLIST) --patched $(ECO4_SYNTH_NETLIST) \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) --liberty $(STDCELL_SLOW_LIB) \
	  --prefix eco4_ --aliases $(ECO4_ALIASES) --out $@ --unproven $(ECO4_FLOW_DIR)/unproven.txt 2>&1 \
	  | tee $(ECO4_FLOW_DIR)/0_diff.log

# The difference by cell function against the free spares in reach, and the decision
# The stage goes on only on all layers; a change that fits the spares is made in metal only.
$(ECO4_COUNT): $(ECO4_PATCH_FILE) scripts/eco3_count.py
	python3 scripts/eco3_count.py --release $(ECO3_SYNTH_NETLIST) --patched $(ECO4_SYNTH_NETLIST) \
	  --patch $(ECO4_PATCH_FILE) --layout $(ECO3_FINAL_NETLIST) --def $(ECO3_FINAL_DEF) --used $(ECO4_START_SPARES) --labels "ECO 3" "ECO 4" \
	  --plan $(SPARES_DIR)/plan_summary.txt --lef $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) \
	  --out $@.new || { status=$$?; [ $$status -eq 3 ] && echo "ECO 4 fits the spares: make it in metal only"; exit 1; }
	mv $@.new $@

# Cone copy, sweep, placement, clocks, chains and routing on ECO 3's database
$(ECO4_STAMP)/edit: $(ECO4_PATCH_FILE) $(ECO4_COUNT) $(ECO4_STAMP)/settings flow/eco1/edit.tcl flow/read_corners.tcl \
  flow/dont_use.tcl flow/settings.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO4_START_DB) $(ECO4_START_CHAINS) $(ECO4_START_SPARES)
$(ECO4_EDIT_DB) $(ECO4_ROUTE_DB) $(ECO4_CHAIN_FILE) &: $(ECO4_STAMP)/edit
	$(ECO4_ENV) $(LAYOUT) -log $(ECO4_FLOW_DIR)/1_edit.log flow/eco1/edit.tcl

# Patterns of the frozen table's except list, for signoff/touladi_eco4.toml
# They follow the edit and are written into the configuration before the closing round, whose
# sign-off run stamps that file.
$(ECO4_EXCEPT): $(ECO4_ROUTE_DB) scripts/eco1_except.py
	python3 scripts/eco1_except.py $(ECO3_FINAL_DEF) $(ECO4_FLOW_DIR)/removed_cells.txt $(ECO4_PATCH_FILE) \
	  $(ECO4_FLOW_DIR)/added_cells.txt eco4 toml > $@

# First timing repair and fill, on this tool's extraction
$(ECO4_STAMP)/repair: $(ECO4_ROUTE_DB) $(ECO4_CHAIN_FILE) $(ECO4_STAMP)/settings flow/eco1/repair.tcl flow/read_corners.tcl \
  flow/reports.tcl flow/dont_use.tcl flow/settings.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO4_REPAIR_DB) $(ECO4_REPAIR_DEF) &: $(ECO4_STAMP)/repair
	mkdir -p $(dir $(ECO4_REPAIR_DEF))
	$(ECO4_ENV) $(LAYOUT) -log $(ECO4_FLOW_DIR)/3_repair.log flow/eco1/repair.tcl

# Closing round on the sign-off's own parasitics, as ECO 1's
$(eval $(call eco1_close_round,ECO4,signoff/touladi_eco4.toml,1,$(ECO4_REPAIR_DB),$(ECO4_REPAIR_DEF),$(ECO4_CLOSE_DB),$(ECO4_FINAL_DEF),$(ECO4_FLOW_DIR)/4_close1.log,$(ECO4_FINAL_NETLIST)))
$(ECO4_STAMP)/close1: $(ECO4_STAMP)/settings

$(ECO4_FINAL_DIR)/scan_chains.txt: $(ECO4_FINAL_DEF)
	cp $(ECO4_CHAIN_FILE) $@

# GDS by the release's recipe
$(ECO4_STAMP)/gds: $(ECO4_FINAL_DEF) flow/gds_merge.py flow/gds_fill.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO4_FINAL_GDS): $(ECO4_STAMP)/gds
	$(make_gds)

$(ECO4_FINAL_GDS): FLOW_DIR := $(ECO4_FLOW_DIR)
$(ECO4_FINAL_GDS): FINAL_DEF := $(ECO4_FINAL_DEF)
$(ECO4_FINAL_GDS): FINAL_GDS := $(ECO4_FINAL_GDS)
$(ECO4_FINAL_GDS): MERGED_GDS := $(ECO4_FLOW_DIR)/10_merged.gds
$(ECO4_FINAL_GDS): DIE_SIZE := $(ECO4_FLOW_DIR)/die.txt
$(ECO4_FINAL_GDS): SEALED_GDS := $(ECO4_FLOW_DIR)/10_sealed.gds
$(ECO4_FINAL_GDS): FILLED_GDS := $(ECO4_FLOW_DIR)/10_filled.gds

# Figures of the ECO against ECO 3
$(ECO4_SUMMARY): $(ECO4_FINAL_DEF) $(ECO4_FINAL_DIR)/scan_chains.txt scripts/eco1_summary.py
	python3 scripts/eco1_summary.py --start $(ECO3_FINAL_DEF) --final $(ECO4_FINAL_DEF) --flow $(ECO4_FLOW_DIR) \
	  --chains $(ECO4_CHAIN_FILE) --added $(ECO4_DIR)/eco4_added.txt --title "ECO 4 on the ECO 3 layout" \
	  --label ECO4 --spares $(ECO4_FLOW_DIR)/spares_taken.txt --used $(ECO4_USED_SPARES) \
	  --reasons $(ECO4_FLOW_DIR)/removed_reasons.txt --out $@

# Reach of the free spares: the plan as placed, ECO 3 and this ECO
$(ECO4_REACH): $(ECO4_FINAL_DEF) scripts/spare_reach.py
	python3 scripts/spare_reach.py --plan $(SPARES_DIR)/plan_summary.txt --lef $(STDCELL_LEF) \
	  --layout "spare base" $(SPARES_FINAL_DEF) none --layout "ECO 3" $(ECO3_FINAL_DEF) $(ECO4_START_SPARES) \
	  --layout "ECO 4" $(ECO4_FINAL_DEF) $(ECO4_USED_SPARES) --out $@

# Picture of the final layout with the added cells and the spares taken picked out
eco4-picture: $(ECO4_SUMMARY)
	PICTURE_DEF=$(ECO4_FINAL_DEF) PICTURE_PNG=$(ECO4_PICTURE) PICTURE_HIGHLIGHT=$(ECO4_DIR)/eco4_added.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/eco1/picture.tcl

# The project's checks and the hand-off views on the layout of the ECO; the utilization and
# hold-buffer checks count the spares in use after the stage, the earlier ECOs' that it kept and its own
ECO4_LAYOUT_VARS = HANDOFF_DB=$(ECO4_CLOSE_DB) HANDOFF_DEF=$(ECO4_FINAL_DEF) HANDOFF_GDS_IN=$(ECO4_FINAL_GDS) \
  SIGNOFF_DIR=build/signoff/touladi_eco4
ECO4_CHECK_VARS = CHECK_NETLIST_DB=$(ECO4_CLOSE_DB) CHECK_ROUTE_DB=$(ECO4_CLOSE_DB) CHECK_CHAINS=$(ECO4_CHAIN_FILE) \
  CHAIN_HANDOFF=$(ECO4_FINAL_DIR)/scan_chains.txt CHECKS_DIR=$(ECO4_DIR)/checks USED_SPARES=$(ECO4_USED_SPARES)

.PHONY: eco4-checks eco4-picture
# A check that ECO 4 misses and that stands in signoff/pending as eco4-checks:NAME runs too, and
# its miss is reported as open; the row must be there, or the miss fails the target
ECO4_OPEN_CHECKS := utilization
eco4-checks:
	@status=0; \
	$(MAKE) -k --no-print-directory $(filter-out $(ECO4_OPEN_CHECKS),scan-shift reset-x utilization chain-order \
	  hold-buffers stagger shift-ir) $(ECO4_CHECK_VARS) || status=1; \
	for check in $(ECO4_OPEN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO4_CHECK_VARS); then continue; fi; \
	  if grep -q "^eco4-checks:$$check " signoff/pending; then echo "$$check: open, listed in signoff/pending"; \
	  else echo "$$check: FAIL, and no eco4-checks:$$check row in signoff/pending"; status=1; fi; \
	done; exit $$status

# The carrier runs of the top-level bench on the patched copy, for a host that writes 0x00D5 once
# at the release and the loop's gears do the rest
.PHONY: eco4-carrier-runs
ECO4_CARRIER_PROCEDURE ?= +comb_cfg1=00D5 +comb_ms1=1 +acquire_ms=2100
eco4-carrier-runs: eco4-src
	$(MAKE) --no-print-directory carrier-runs CARRIER_DESIGN=eco/eco4_design.json CARRIER_DIR=$(ECO4_DIR)/carrier \
	  CARRIER_PROCEDURE="$(ECO4_CARRIER_PROCEDURE)"

