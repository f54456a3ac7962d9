# ECO 5 laid out anew, with spares
#
# ECO 4 could not be made on ECO 3's final database (flow/eco4.mk, runs e15 and e16), and ECO 5
# changes the same comb channels, so the ECO 5 copy of the sources is laid out by the release's
# own flow, unchanged, in folders of its own, and the spare stage of release 1.2 then adds its
# spare population. The released sources stay frozen: the five patches are applied to a copy
# under build/eco5/src.

ECO_PATCHES := eco/eco1.patch eco/eco2.patch eco/eco3.patch eco/eco4.patch eco/eco5.patch
ECO_SOURCES := rtl tb tests model
ECO5_DIR := build/eco5
ECO5_SRC := $(ECO5_DIR)/src
ECO5_STAMP := $(ECO5_DIR)/stamps

.PHONY: eco5-src eco5-layout eco5-spares eco5-checks eco5-picture eco5-carrier-runs

eco5-src: $(ECO5_STAMP)/applied

$(ECO5_STAMP)/src: $(ECO_PATCHES) $(shell find $(ECO_SOURCES) -type f -not -name '*.pyc') FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO5_STAMP)/applied: $(ECO5_STAMP)/src
	rm -rf $(ECO5_SRC)
	mkdir -p $(ECO5_SRC)
	cp -r $(ECO_SOURCES) $(ECO5_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --no-backup-if-mismatch -d $(ECO5_SRC) < $$patch || exit 1; done
	touch $@

ECO5_RTL_SOURCES = $(ECO5_SRC)/rtl/touladi_pkg.sv $(filter-out $(ECO5_SRC)/rtl/touladi_pkg.sv,$(wildcard $(ECO5_SRC)/rtl/*.sv))

# The release's flow on the copy, from synthesis to its timing ECO, in build/eco5
ECO5_FLOW_DIR := $(ECO5_DIR)/flow
ECO5_FINAL_DIR := $(ECO5_DIR)/final
ECO5_DB := $(ECO5_FLOW_DIR)/9_eco.odb
ECO5_CHAIN_FILE := $(ECO5_FLOW_DIR)/scan_chains.txt
ECO5_LAYOUT_VARS = SYNTH_DIR=$(ECO5_DIR)/synth FLOW_DIR=$(ECO5_FLOW_DIR) FINAL_DIR=$(ECO5_FINAL_DIR) \
  STAMP_DIR=$(ECO5_STAMP)/flow RTL_DIR=$(ECO5_SRC)/rtl RTL_SOURCES="$(ECO5_RTL_SOURCES)" \
  SYNTH_SOURCES="$(ECO5_RTL_SOURCES)"

eco5-layout: eco5-src
	$(MAKE) --no-print-directory eco $(ECO5_LAYOUT_VARS)

# Spare stage on that layout, with the release 1.2 stage's scripts and plan
ECO5_SPARES_DIR := $(ECO5_DIR)/spares
ECO5_SPARES_FLOW_DIR := $(ECO5_SPARES_DIR)/flow
ECO5_SPARES_FINAL_DIR := $(ECO5_SPARES_DIR)/final
ECO5_SPARES_SURVEY := $(ECO5_SPARES_FLOW_DIR)/survey.txt
ECO5_SPARES_PLAN := $(ECO5_SPARES_FLOW_DIR)/plan.txt
ECO5_SPARES_PLACES := $(ECO5_SPARES_FLOW_DIR)/places.txt
ECO5_SPARES_DB := $(ECO5_SPARES_FLOW_DIR)/1_spares.odb
ECO5_SPARES_CHAIN_FILE := $(ECO5_SPARES_FLOW_DIR)/scan_chains.txt
ECO5_SPARES_FINAL_DEF := $(ECO5_SPARES_FINAL_DIR)/touladi.def
ECO5_SPARES_FINAL_NETLIST := $(ECO5_SPARES_FINAL_DIR)/touladi.v
ECO5_SPARES_FINAL_GDS := $(ECO5_SPARES_FINAL_DIR)/touladi.gds

ECO5_SPARES_ENV = SPARES_START_DB=$(ECO5_DB) SPARES_START_CHAINS=$(ECO5_CHAIN_FILE) \
  SPARES_SURVEY=$(ECO5_SPARES_SURVEY) SPARES_PLACES=$(ECO5_SPARES_PLACES) SPARES_FLOW_DIR=$(ECO5_SPARES_FLOW_DIR) \
  SPARES_DB=$(ECO5_SPARES_DB) SPARES_CHAIN_FILE=$(ECO5_SPARES_CHAIN_FILE) SPARES_FINAL_DEF=$(ECO5_SPARES_FINAL_DEF) \
  SPARES_FINAL_NETLIST=$(ECO5_SPARES_FINAL_NETLIST)

eco5-spares: $(ECO5_SPARES_FINAL_GDS)

# The layout is made by the sub-make above, so its database is read and stamped here, never made
$(ECO5_STAMP)/survey: flow/spares/survey.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO5_DB)
$(ECO5_SPARES_SURVEY): $(ECO5_STAMP)/survey
	mkdir -p $(ECO5_SPARES_FLOW_DIR)
	$(ECO5_SPARES_ENV) $(LAYOUT) -log $(ECO5_SPARES_FLOW_DIR)/0_survey.log flow/spares/survey.tcl

$(ECO5_STAMP)/plan: $(ECO5_SPARES_SURVEY) scripts/spare_plan.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO5_SPARES_PLAN) $(ECO5_SPARES_PLACES) &: $(ECO5_STAMP)/plan
	python3 scripts/spare_plan.py --survey $(ECO5_SPARES_SURVEY) --plan $(ECO5_SPARES_PLAN) \
	  --summary $(ECO5_SPARES_DIR)/plan_summary.txt --lef $(STDCELL_LEF) --places $(ECO5_SPARES_PLACES)

$(ECO5_STAMP)/place: $(ECO5_SPARES_PLACES) flow/spares/place.tcl flow/settings.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO5_DB) $(ECO5_CHAIN_FILE)
$(ECO5_SPARES_DB) $(ECO5_SPARES_FINAL_DEF) $(ECO5_SPARES_FINAL_NETLIST) $(ECO5_SPARES_CHAIN_FILE) &: $(ECO5_STAMP)/place
	$(ECO5_SPARES_ENV) $(LAYOUT) -log $(ECO5_SPARES_FLOW_DIR)/1_spares.log flow/spares/place.tcl
	mkdir -p $(ECO5_SPARES_FINAL_DIR)
	cp $(ECO5_SPARES_CHAIN_FILE) $(ECO5_SPARES_FINAL_DIR)/scan_chains.txt

# GDS by the release's recipe
$(ECO5_STAMP)/gds: $(ECO5_SPARES_FINAL_DEF) flow/gds_merge.py flow/gds_fill.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO5_SPARES_FINAL_GDS): $(ECO5_STAMP)/gds
	$(make_gds)

$(ECO5_SPARES_FINAL_GDS): FLOW_DIR := $(ECO5_SPARES_FLOW_DIR)
$(ECO5_SPARES_FINAL_GDS): FINAL_DEF := $(ECO5_SPARES_FINAL_DEF)
$(ECO5_SPARES_FINAL_GDS): FINAL_GDS := $(ECO5_SPARES_FINAL_GDS)
$(ECO5_SPARES_FINAL_GDS): MERGED_GDS := $(ECO5_SPARES_FLOW_DIR)/10_merged.gds
$(ECO5_SPARES_FINAL_GDS): DIE_SIZE := $(ECO5_SPARES_FLOW_DIR)/die.txt
$(ECO5_SPARES_FINAL_GDS): SEALED_GDS := $(ECO5_SPARES_FLOW_DIR)/10_sealed.gds
$(ECO5_SPARES_FINAL_GDS): FILLED_GDS := $(ECO5_SPARES_FLOW_DIR)/10_filled.gds

# The project's checks and the hand-off views on the chip
ECO5_LAYOUT_CHECK_VARS = CHECK_NETLIST_DB=$(ECO5_SPARES_DB) CHECK_ROUTE_DB=$(ECO5_SPARES_DB) \
  CHECK_CHAINS=$(ECO5_SPARES_CHAIN_FILE) CHAIN_HANDOFF=$(ECO5_SPARES_FINAL_DIR)/scan_chains.txt \
  CHECKS_DIR=$(ECO5_DIR)/checks
ECO5_HANDOFF_VARS = HANDOFF_DB=$(ECO5_SPARES_DB) HANDOFF_DEF=$(ECO5_SPARES_FINAL_DEF) \
  HANDOFF_GDS_IN=$(ECO5_SPARES_FINAL_GDS) SIGNOFF_DIR=build/signoff/touladi_eco5

# A check that the chip misses and that stands in signoff/pending as eco5-checks:NAME runs too, and
# its miss is reported as open; the row must be there, or the miss fails the target
ECO5_OPEN_CHECKS := utilization
eco5-checks:
	@status=0; \
	$(MAKE) -k --no-print-directory $(filter-out $(ECO5_OPEN_CHECKS),scan-shift reset-x utilization chain-order \
	  hold-buffers stagger shift-ir) $(ECO5_LAYOUT_CHECK_VARS) || status=1; \
	for check in $(ECO5_OPEN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO5_LAYOUT_CHECK_VARS); then continue; fi; \
	  if grep -q "^eco5-checks:$$check " signoff/pending; then echo "$$check: open, listed in signoff/pending"; \
	  else echo "$$check: FAIL, and no eco5-checks:$$check row in signoff/pending"; status=1; fi; \
	done; exit $$status

# Picture of the chip with the spares picked out
eco5-picture: $(ECO5_SPARES_FINAL_DEF)
	PICTURE_DEF=$(ECO5_SPARES_FINAL_DEF) PICTURE_PNG=$(ECO5_DIR)/eco5_layout.png \
	  PICTURE_HIGHLIGHT=$(ECO5_SPARES_FLOW_DIR)/added_cells.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/eco1/picture.tcl

# The carrier runs of the top-level bench on the copy, for a host that writes 0x00D5 once
eco5-carrier-runs: eco5-src
	$(MAKE) --no-print-directory carrier-runs CARRIER_DESIGN=eco/eco5_design.json CARRIER_DIR=$(ECO5_DIR)/carrier \
	  CARRIER_PROCEDURE="+comb_cfg1=00D5 +comb_ms1=1 +acquire_ms=2100"
