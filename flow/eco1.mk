# ECO 1 on the release 1.0 layout
#
# The patch in eco/ is applied to a copy of the released sources under build/eco1/src, which
# is synthesized with the release's script and settings. The layout stage then takes the
# release's routed database (the output of its timing ECO stage) and changes only what the
# patched netlist changes.

ECO1_PATCH ?= eco/eco1.patch
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_SOURCES := rtl tb tests model
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/touladi.v
ECO1_STAMP := $(ECO1_DIR)/stamps

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_STAMP)/applied

# The copy is made again from the committed sources whenever they or the patch change
$(ECO1_STAMP)/src: $(ECO1_PATCH) $(shell find $(ECO1_SOURCES) -type f -not -name '*.pyc') FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO1_STAMP)/applied: $(ECO1_STAMP)/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_SOURCES) $(ECO1_SRC)/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	touch $@

# Synthesis of the patched copy with the release's script and settings
ECO1_RTL_SOURCES = $(ECO1_SRC)/rtl/touladi_pkg.sv $(filter-out $(ECO1_SRC)/rtl/touladi_pkg.sv,$(wildcard $(ECO1_SRC)/rtl/*.sv))

eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_STAMP)/synth: $(ECO1_STAMP)/applied $(SYNTH_SDC) constraints/touladi_common.sdc tools/synth.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(wildcard $(ECO1_SRC)/rtl/*.sv $(ECO1_SRC)/rtl/*.svh)
$(ECO1_SYNTH_NETLIST): $(ECO1_STAMP)/synth
	mkdir -p $(ECO1_SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(ECO1_SYNTH_DIR)/synth.log

$(ECO1_SYNTH_NETLIST): SYNTH_DIR := $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH_NETLIST): SYNTH_NETLIST := $(ECO1_SYNTH_NETLIST)
$(ECO1_SYNTH_NETLIST): RTL_DIR := $(ECO1_SRC)/rtl
$(ECO1_SYNTH_NETLIST): SYNTH_SOURCES = $(ECO1_RTL_SOURCES)

# Layout of the ECO
ECO1_FLOW_DIR := $(ECO1_DIR)/flow
ECO1_FINAL_DIR := $(ECO1_DIR)/final
ECO1_PATCH_FILE := $(ECO1_FLOW_DIR)/patch.txt
ECO1_EDIT_DB := $(ECO1_FLOW_DIR)/1_edit.odb
ECO1_ROUTE_DB := $(ECO1_FLOW_DIR)/2_route.odb
ECO1_REPAIR_DB := $(ECO1_FLOW_DIR)/3_repair.odb
ECO1_REPAIR_DEF := $(ECO1_FLOW_DIR)/repair_view/touladi.def
ECO1_CLOSE_DB := $(ECO1_FLOW_DIR)/4_close1.odb
ECO1_CHAIN_FILE := $(ECO1_FLOW_DIR)/scan_chains.txt
ECO1_FINAL_DEF := $(ECO1_FINAL_DIR)/touladi.def
ECO1_FINAL_NETLIST := $(ECO1_FINAL_DIR)/touladi.v
ECO1_FINAL_GDS := $(ECO1_FINAL_DIR)/touladi.gds
ECO1_SUMMARY := $(ECO1_DIR)/eco1_summary.txt
ECO1_PICTURE := $(ECO1_DIR)/eco1_layout.png

ECO1_ENV = ECO1_START_DB=$(ECO_DB) ECO1_START_CHAINS=$(CHAIN_FILE) ECO1_PATCH_FILE=$(ECO1_PATCH_FILE) \
  ECO1_FLOW_DIR=$(ECO1_FLOW_DIR) ECO1_EDIT_DB=$(ECO1_EDIT_DB) ECO1_ROUTE_DB=$(ECO1_ROUTE_DB) \
  ECO1_REPAIR_DB=$(ECO1_REPAIR_DB) ECO1_REPAIR_DEF=$(ECO1_REPAIR_DEF) ECO1_CHAIN_FILE=$(ECO1_CHAIN_FILE) CHAIN_FILE=$(ECO1_CHAIN_FILE) \
  ECO1_FINAL_DEF=$(ECO1_FINAL_DEF) ECO1_FINAL_NETLIST=$(ECO1_FINAL_NETLIST)

.PHONY: eco1 eco1-diff eco1-edit eco1-repair eco1-close eco1-gds eco1-summary eco1-picture

eco1: $(ECO1_FINAL_GDS) $(ECO1_SUMMARY)
eco1-diff: $(ECO1_PATCH_FILE)
eco1-edit: $(ECO1_ROUTE_DB)
eco1-repair: $(ECO1_REPAIR_DEF)
eco1-close: $(ECO1_FINAL_DEF)
eco1-gds: $(ECO1_FINAL_GDS)
eco1-summary: $(ECO1_SUMMARY)

# Registers whose next state the patch changes, and the cones to copy
# The release's netlist, database, chains and DEF are read and stamped, never made: as
# prerequisites, a changed Makefile would start the release's stages again.
$(ECO1_STAMP)/diff: $(ECO1_SYNTH_NETLIST) scripts/eco1_diff.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(SYNTH_NETLIST)
$(ECO1_PATCH_FILE): $(ECO1_STAMP)/diff
	mkdir -p $(ECO1_FLOW_DIR)
	python3 scripts/eco1_diff.py --release $(SYNTH_NETLIST) --patched $(ECO1_SYNTH_NETLIST) \
	  --lef $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) --liberty $(STDCELL_SLOW_LIB) \
	  --out $@ --unproven $(ECO1_FLOW_DIR)/unproven.txt 2>&1 | tee $(ECO1_FLOW_DIR)/0_diff.log

# Cone copy, sweep, placement, clocks, chains and routing on the release's routed database
$(ECO1_STAMP)/edit: $(ECO1_PATCH_FILE) flow/eco1/edit.tcl flow/read_corners.tcl flow/dont_use.tcl flow/settings.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO_DB) $(CHAIN_FILE)
$(ECO1_EDIT_DB) $(ECO1_ROUTE_DB) $(ECO1_CHAIN_FILE) &: $(ECO1_STAMP)/edit
	$(ECO1_ENV) $(LAYOUT) -log $(ECO1_FLOW_DIR)/1_edit.log flow/eco1/edit.tcl

# First timing repair and fill, on this tool's extraction
$(ECO1_STAMP)/repair: $(ECO1_ROUTE_DB) $(ECO1_CHAIN_FILE) flow/eco1/repair.tcl flow/read_corners.tcl flow/reports.tcl \
  flow/dont_use.tcl flow/settings.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO1_REPAIR_DB) $(ECO1_REPAIR_DEF) &: $(ECO1_STAMP)/repair
	mkdir -p $(dir $(ECO1_REPAIR_DEF))
	$(ECO1_ENV) $(LAYOUT) -log $(ECO1_FLOW_DIR)/3_repair.log flow/eco1/repair.tcl

# Closing round on the sign-off's own parasitics
# The sign-off extracts the repaired layout, with only its slack check: that check may fail
# there, so its status is not read, and the two parasitic files must exist and be non-empty
# instead. The round then mends the late paths on them, reroutes the nets whose pins changed
# and writes the final database, DEF and netlist. It is written for rounds in turn; one served.
# A later ECO runs it on its own layout, through its own STAMP, FLOW_DIR, ENV and CHAIN_FILE.
# $(1) stage (ECO1), $(2) sign-off configuration, $(3) round, $(4) database before it, $(5) DEF
# before it, $(6) database, $(7) DEF, $(8) log, $(9) netlist (last round only)
define eco1_close_round
$$($(1)_STAMP)/signoff_close$(3): $(5) $(2) signoff/touladi.limits.toml \
  constraints/touladi_func.sdc constraints/touladi_shift.sdc constraints/touladi_capture.sdc FORCE
	@scripts/stamp.sh $$@ $$(filter-out FORCE,$$^)
$$($(1)_FLOW_DIR)/signoff_close$(3)/parasitics/slow_1p08V_125C.spef $$($(1)_FLOW_DIR)/signoff_close$(3)/parasitics/fast_1p32V_m40C.spef &: \
  $$($(1)_STAMP)/signoff_close$(3)
	rm -rf $$($(1)_FLOW_DIR)/signoff_close$(3)
	-signoff run $(2) --only slack -D final_dir=$$(dir $(5)) \
	  --out $$($(1)_FLOW_DIR)/signoff_close$(3) -j $$(THREADS) > $$($(1)_FLOW_DIR)/signoff_close$(3).log 2>&1
	grep -E 'SIGNOFF|FAIL|fail ' $$($(1)_FLOW_DIR)/signoff_close$(3).log | head -20
	for corner in slow_1p08V_125C fast_1p32V_m40C; do spef=$$($(1)_FLOW_DIR)/signoff_close$(3)/parasitics/$$$$corner.spef; \
	  test -s $$$$spef || { echo "no sign-off parasitics $$$$spef"; exit 1; }; done
$$($(1)_STAMP)/close$(3): $(4) $$($(1)_FLOW_DIR)/signoff_close$(3)/parasitics/slow_1p08V_125C.spef \
  $$($(1)_FLOW_DIR)/signoff_close$(3)/parasitics/fast_1p32V_m40C.spef $$($(1)_CHAIN_FILE) flow/eco1/close.tcl \
  flow/reports.tcl flow/dont_use.tcl flow/settings.tcl FORCE
	@scripts/stamp.sh $$@ $$(filter-out FORCE,$$^) $$($(1)_FLOW_DIR)/start_cells.txt
$(6) $(7) $(9) &: $$($(1)_STAMP)/close$(3)
	mkdir -p $$(dir $(7))
	$$($(1)_ENV) ECO1_CLOSE_ROUND=$(3) ECO1_CLOSE_IN_DB=$(4) ECO1_SPEF_DIR=$$($(1)_FLOW_DIR)/signoff_close$(3)/parasitics \
	  ECO1_CLOSE_DB=$(6) ECO1_CLOSE_DEF=$(7) ECO1_CLOSE_NETLIST=$(9) $$(LAYOUT) -log $(8) flow/eco1/close.tcl
endef

$(eval $(call eco1_close_round,ECO1,signoff/touladi_eco1.toml,1,$(ECO1_REPAIR_DB),$(ECO1_REPAIR_DEF),$(ECO1_CLOSE_DB),$(ECO1_FINAL_DEF),$(ECO1_FLOW_DIR)/4_close1.log,$(ECO1_FINAL_NETLIST)))

# GDS by the release's recipe, on the files of this run
$(ECO1_STAMP)/gds: $(ECO1_FINAL_DEF) flow/gds_merge.py flow/gds_fill.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO1_FINAL_GDS): $(ECO1_STAMP)/gds
	$(make_gds)

$(ECO1_FINAL_GDS): FLOW_DIR := $(ECO1_FLOW_DIR)
$(ECO1_FINAL_GDS): FINAL_DEF := $(ECO1_FINAL_DEF)
$(ECO1_FINAL_GDS): FINAL_GDS := $(ECO1_FINAL_GDS)
$(ECO1_FINAL_GDS): MERGED_GDS := $(ECO1_FLOW_DIR)/10_merged.gds
$(ECO1_FINAL_GDS): DIE_SIZE := $(ECO1_FLOW_DIR)/die.txt
$(ECO1_FINAL_GDS): SEALED_GDS := $(ECO1_FLOW_DIR)/10_sealed.gds
$(ECO1_FINAL_GDS): FILLED_GDS := $(ECO1_FLOW_DIR)/10_filled.gds

# Figures of the ECO against the release
$(ECO1_SUMMARY): $(ECO1_FINAL_DEF) $(ECO1_CHAIN_FILE) scripts/eco1_summary.py
	python3 scripts/eco1_summary.py --start $(FINAL_DEF) --final $(ECO1_FINAL_DEF) --flow $(ECO1_FLOW_DIR) \
	  --chains $(ECO1_CHAIN_FILE) --added $(ECO1_DIR)/eco1_added.txt --out $@

# Picture of the final layout with the added cells picked out
# Highlights need the GUI, offscreen, and the script ends the session itself.
eco1-picture: $(ECO1_SUMMARY)
	PICTURE_DEF=$(ECO1_FINAL_DEF) PICTURE_PNG=$(ECO1_PICTURE) PICTURE_HIGHLIGHT=$(ECO1_DIR)/eco1_added.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/eco1/picture.tcl

# The project's checks and the hand-off views on the layout of the ECO
ECO1_LAYOUT_VARS = HANDOFF_DB=$(ECO1_CLOSE_DB) HANDOFF_DEF=$(ECO1_FINAL_DEF) HANDOFF_GDS_IN=$(ECO1_FINAL_GDS) \
  SIGNOFF_DIR=build/signoff/touladi_eco1
ECO1_CHECK_VARS = CHECK_NETLIST_DB=$(ECO1_CLOSE_DB) CHECK_ROUTE_DB=$(ECO1_CLOSE_DB) CHECK_CHAINS=$(ECO1_CHAIN_FILE) \
  CHAIN_HANDOFF=$(ECO1_FINAL_DIR)/scan_chains.txt CHECKS_DIR=$(ECO1_DIR)/checks

.PHONY: eco1-checks eco1-carrier-runs
eco1-checks:
	$(MAKE) --no-print-directory checks $(ECO1_CHECK_VARS)

# The carrier runs of the top-level bench on the patched copy, under the host procedure of ECO 1
ECO1_CARRIER_PROCEDURE ?= +comb_cfg1=00C5 +comb_ms1=500 +comb_cfg2=00D5 +comb_ms2=1000 +acquire_ms=2100
eco1-carrier-runs: eco1-src
	$(MAKE) --no-print-directory carrier-runs CARRIER_DESIGN=eco/design.json CARRIER_DIR=$(ECO1_DIR)/carrier \
	  CARRIER_PROCEDURE="$(ECO1_CARRIER_PROCEDURE)"
