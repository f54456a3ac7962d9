# ECO 2 on the spare base: sources and synthesis
#
# The patch eco/eco2.patch is applied after eco/eco1.patch to a copy of the released sources of
# its own under build/eco2/src, which is synthesized with the release's script and settings.

ECO2_PATCH ?= eco/eco2.patch
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/touladi.v
ECO2_STAMP := $(ECO2_DIR)/stamps

.PHONY: eco2-src eco2-synth

eco2-src: $(ECO2_STAMP)/applied

$(ECO2_STAMP)/src: $(ECO1_PATCH) $(ECO2_PATCH) $(shell find $(ECO1_SOURCES) -type f -not -name '*.pyc') FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO2_STAMP)/applied: $(ECO2_STAMP)/src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_SOURCES) $(ECO2_SRC)/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO1_PATCH)
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH)
	touch $@

ECO2_RTL_SOURCES = $(ECO2_SRC)/rtl/touladi_pkg.sv $(filter-out $(ECO2_SRC)/rtl/touladi_pkg.sv,$(wildcard $(ECO2_SRC)/rtl/*.sv))

eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_STAMP)/synth: $(ECO2_STAMP)/applied $(SYNTH_SDC) constraints/touladi_common.sdc tools/synth.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(wildcard $(ECO2_SRC)/rtl/*.sv $(ECO2_SRC)/rtl/*.svh)
$(ECO2_SYNTH_NETLIST): $(ECO2_STAMP)/synth
	mkdir -p $(ECO2_SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(ECO2_SYNTH_DIR)/synth.log

$(ECO2_SYNTH_NETLIST): SYNTH_DIR := $(ECO2_SYNTH_DIR)
$(ECO2_SYNTH_NETLIST): SYNTH_NETLIST := $(ECO2_SYNTH_NETLIST)
$(ECO2_SYNTH_NETLIST): RTL_DIR := $(ECO2_SRC)/rtl
$(ECO2_SYNTH_NETLIST): SYNTH_SOURCES = $(ECO2_RTL_SOURCES)

# Layout of ECO 2: a metal-only change on the spare base
ECO2_FLOW_DIR := $(ECO2_DIR)/flow
ECO2_FINAL_DIR := $(ECO2_DIR)/final
ECO2_PATCH_FILE := $(ECO2_FLOW_DIR)/patch.txt
ECO2_EDIT_DB := $(ECO2_FLOW_DIR)/1_edit.odb
ECO2_FINAL_DEF := $(ECO2_FINAL_DIR)/touladi.def
ECO2_FINAL_NETLIST := $(ECO2_FINAL_DIR)/touladi.v
ECO2_FINAL_GDS := $(ECO2_FINAL_DIR)/touladi.gds
ECO2_PICTURE := $(ECO2_DIR)/eco2_layout.png

ECO2_ENV = ECO2_START_DB=$(SPARES_DB) ECO2_PATCH_FILE=$(ECO2_PATCH_FILE) ECO2_FLOW_DIR=$(ECO2_FLOW_DIR) \
  ECO2_EDIT_DB=$(ECO2_EDIT_DB) ECO2_FINAL_DEF=$(ECO2_FINAL_DEF) ECO2_FINAL_NETLIST=$(ECO2_FINAL_NETLIST) \
  CHAIN_FILE=$(SPARES_CHAIN_FILE)

.PHONY: eco2 eco2-patch eco2-edit eco2-gds eco2-picture eco2-checks

eco2: $(ECO2_FINAL_GDS)
eco2-patch: $(ECO2_PATCH_FILE)
eco2-edit: $(ECO2_FINAL_DEF)
eco2-gds: $(ECO2_FINAL_GDS)

# The patch in gates, on the spare base's netlist
$(ECO2_STAMP)/patch: scripts/eco2_patch.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(SPARES_FINAL_NETLIST)
$(ECO2_PATCH_FILE): $(ECO2_STAMP)/patch
	mkdir -p $(ECO2_FLOW_DIR)
	python3 scripts/eco2_patch.py --netlist $(SPARES_FINAL_NETLIST) --out $@

# Mapping onto spares and routing of the changed nets
$(ECO2_STAMP)/edit: $(ECO2_PATCH_FILE) flow/eco2/edit.tcl flow/read_corners.tcl flow/reports.tcl flow/settings.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(SPARES_DB)
$(ECO2_EDIT_DB) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) &: $(ECO2_STAMP)/edit
	$(ECO2_ENV) $(LAYOUT) -log $(ECO2_FLOW_DIR)/1_edit.log flow/eco2/edit.tcl
	cp $(SPARES_FINAL_DIR)/scan_chains.txt $(ECO2_FINAL_DIR)/scan_chains.txt

# GDS by the release's recipe
$(ECO2_STAMP)/gds: $(ECO2_FINAL_DEF) flow/gds_merge.py flow/gds_fill.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO2_FINAL_GDS): $(ECO2_STAMP)/gds
	$(make_gds)

$(ECO2_FINAL_GDS): FLOW_DIR := $(ECO2_FLOW_DIR)
$(ECO2_FINAL_GDS): FINAL_DEF := $(ECO2_FINAL_DEF)
$(ECO2_FINAL_GDS): FINAL_GDS := $(ECO2_FINAL_GDS)
$(ECO2_FINAL_GDS): MERGED_GDS := $(ECO2_FLOW_DIR)/10_merged.gds
$(ECO2_FINAL_GDS): DIE_SIZE := $(ECO2_FLOW_DIR)/die.txt
$(ECO2_FINAL_GDS): SEALED_GDS := $(ECO2_FLOW_DIR)/10_sealed.gds
$(ECO2_FINAL_GDS): FILLED_GDS := $(ECO2_FLOW_DIR)/10_filled.gds

# The project's checks on the ECO 2 layout; the utilization and hold-buffer checks count the spares
# that the stage lists as used with the logic
ECO2_CHECK_VARS = CHECK_NETLIST_DB=$(ECO2_EDIT_DB) CHECK_ROUTE_DB=$(ECO2_EDIT_DB) CHECK_CHAINS=$(SPARES_CHAIN_FILE) \
  CHAIN_HANDOFF=$(ECO2_FINAL_DIR)/scan_chains.txt CHECKS_DIR=$(ECO2_DIR)/checks \
  USED_SPARES=$(ECO2_FLOW_DIR)/used_spares.txt
eco2-checks:
	$(MAKE) --no-print-directory checks $(ECO2_CHECK_VARS)

# Picture with the used spares picked out
eco2-picture: $(ECO2_FINAL_DEF)
	cut -d' ' -f1 $(ECO2_FLOW_DIR)/used_spares.txt > $(ECO2_FLOW_DIR)/used_names.txt
	PICTURE_DEF=$(ECO2_FINAL_DEF) PICTURE_PNG=$(ECO2_PICTURE) PICTURE_HIGHLIGHT=$(ECO2_FLOW_DIR)/used_names.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/eco1/picture.tcl

# Hand-off views of the ECO 2 layout
ECO2_LAYOUT_VARS = HANDOFF_DB=$(ECO2_EDIT_DB) HANDOFF_DEF=$(ECO2_FINAL_DEF) HANDOFF_GDS_IN=$(ECO2_FINAL_GDS) \
  SIGNOFF_DIR=build/signoff/touladi_eco2
