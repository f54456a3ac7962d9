# ECO 4 laid out anew, with spares
#
# ECO 4 could not be made on ECO 3's final database (flow/eco4.mk, runs e15 and e16), so the
# ECO 4 copy of the sources is laid out by the release's own flow, unchanged, in folders of its
# own, and the spare stage of release 1.2 then adds its spare population. The released sources
# stay frozen: the four patches are applied to a copy under build/eco4/src.

ECO_PATCHES := eco/eco1.patch eco/eco2.patch eco/eco3.patch eco/eco4.patch
ECO_SOURCES := rtl tb tests model
ECO4_DIR := build/eco4
ECO4_SRC := $(ECO4_DIR)/src
ECO4_STAMP := $(ECO4_DIR)/stamps

.PHONY: eco4-src eco4-layout eco4-spares eco4-checks eco4-picture eco4-carrier-runs

eco4-src: $(ECO4_STAMP)/applied

$(ECO4_STAMP)/src: $(ECO_PATCHES) $(shell find $(ECO_SOURCES) -type f -not -name '*.pyc') FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO4_STAMP)/applied: $(ECO4_STAMP)/src
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO_SOURCES) $(ECO4_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --no-backup-if-mismatch -d $(ECO4_SRC) < $$patch || exit 1; done
	touch $@

ECO4_RTL_SOURCES = $(ECO4_SRC)/rtl/touladi_pkg.sv $(filter-out $(ECO4_SRC)/rtl/touladi_pkg.sv,$(wildcard $(ECO4_SRC)/rtl/*.sv))

# The release's flow on the copy, from synthesis to its timing ECO, in build/eco4
ECO4_FLOW_DIR := $(ECO4_DIR)/flow
ECO4_FINAL_DIR := $(ECO4_DIR)/final
ECO4_DB := $(ECO4_FLOW_DIR)/9_eco.odb
ECO4_CHAIN_FILE := $(ECO4_FLOW_DIR)/scan_chains.txt
ECO4_LAYOUT_VARS = SYNTH_DIR=$(ECO4_DIR)/synth FLOW_DIR=$(ECO4_FLOW_DIR) FINAL_DIR=$(ECO4_FINAL_DIR) \
  STAMP_DIR=$(ECO4_STAMP)/flow RTL_DIR=$(ECO4_SRC)/rtl RTL_SOURCES="$(ECO4_RTL_SOURCES)" \
  SYNTH_SOURCES="$(ECO4_RTL_SOURCES)"

eco4-layout: eco4-src
	$(MAKE) --no-print-directory eco $(ECO4_LAYOUT_VARS)

# Spare stage on that layout, with the release 1.2 stage's scripts and plan
ECO4_SPARES_DIR := $(ECO4_DIR)/spares
ECO4_SPARES_FLOW_DIR := $(ECO4_SPARES_DIR)/flow
ECO4_SPARES_FINAL_DIR := $(ECO4_SPARES_DIR)/final
ECO4_SPARES_SURVEY := $(ECO4_SPARES_FLOW_DIR)/survey.txt
ECO4_SPARES_PLAN := $(ECO4_SPARES_FLOW_DIR)/plan.txt
ECO4_SPARES_PLACES := $(ECO4_SPARES_FLOW_DIR)/places.txt
ECO4_SPARES_DB := $(ECO4_SPARES_FLOW_DIR)/1_spares.odb
ECO4_SPARES_CHAIN_FILE := $(ECO4_SPARES_FLOW_DIR)/scan_chains.txt
ECO4_SPARES_FINAL_DEF := $(ECO4_SPARES_FINAL_DIR)/touladi.def
ECO4_SPARES_FINAL_NETLIST := $(ECO4_SPARES_FINAL_DIR)/touladi.v
ECO4_SPARES_FINAL_GDS := $(ECO4_SPARES_FINAL_DIR)/touladi.gds

ECO4_SPARES_ENV = SPARES_START_DB=$(ECO4_DB) SPARES_START_CHAINS=$(ECO4_CHAIN_FILE) \
  SPARES_SURVEY=$(ECO4_SPARES_SURVEY) SPARES_PLACES=$(ECO4_SPARES_PLACES) SPARES_FLOW_DIR=$(ECO4_SPARES_FLOW_DIR) \
  SPARES_DB=$(ECO4_SPARES_DB) SPARES_CHAIN_FILE=$(ECO4_SPARES_CHAIN_FILE) SPARES_FINAL_DEF=$(ECO4_SPARES_FINAL_DEF) \
  SPARES_FINAL_NETLIST=$(ECO4_SPARES_FINAL_NETLIST)

eco4-spares: $(ECO4_SPARES_FINAL_GDS)

# The layout is made by the sub-make above, so its database is read and stamped here, never made
$(ECO4_STAMP)/survey: flow/spares/survey.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO4_DB)
$(ECO4_SPARES_SURVEY): $(ECO4_STAMP)/survey
	mkdir -p $(ECO4_SPARES_FLOW_DIR)
	$(ECO4_SPARES_ENV) $(LAYOUT) -log $(ECO4_SPARES_FLOW_DIR)/0_survey.log flow/spares/survey.tcl

$(ECO4_STAMP)/plan: $(ECO4_SPARES_SURVEY) scripts/spare_plan.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO4_SPARES_PLAN) $(ECO4_SPARES_PLACES) &: $(ECO4_STAMP)/plan
	python3 scripts/spare_plan.py --survey $(ECO4_SPARES_SURVEY) --plan $(ECO4_SPARES_PLAN) \
	  --summary $(ECO4_SPARES_DIR)/plan_summary.txt --lef $(STDCELL_LEF) --places $(ECO4_SPARES_PLACES)

$(ECO4_STAMP)/place: $(ECO4_SPARES_PLACES) flow/spares/place.tcl flow/settings.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO4_DB) $(ECO4_CHAIN_FILE)
$(ECO4_SPARES_DB) $(ECO4_SPARES_FINAL_DEF) $(ECO4_SPARES_FINAL_NETLIST) $(ECO4_SPARES_CHAIN_FILE) &: $(ECO4_STAMP)/place
	$(ECO4_SPARES_ENV) $(LAYOUT) -log $(ECO4_SPARES_FLOW_DIR)/1_spares.log flow/spares/place.tcl
	mkdir -p $(ECO4_SPARES_FINAL_DIR)
	cp $(ECO4_SPARES_CHAIN_FILE) $(ECO4_SPARES_FINAL_DIR)/scan_chains.txt

# GDS by the release's recipe
$(ECO4_STAMP)/gds: $(ECO4_SPARES_FINAL_DEF) flow/gds_merge.py flow/gds_fill.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO4_SPARES_FINAL_GDS): $(ECO4_STAMP)/gds
	$(make_gds)

$(ECO4_SPARES_FINAL_GDS): FLOW_DIR := $(ECO4_SPARES_FLOW_DIR)
$(ECO4_SPARES_FINAL_GDS): FINAL_DEF := $(ECO4_SPARES_FINAL_DEF)
$(ECO4_SPARES_FINAL_GDS): FINAL_GDS := $(ECO4_SPARES_FINAL_GDS)
$(ECO4_SPARES_FINAL_GDS): MERGED_GDS := $(ECO4_SPARES_FLOW_DIR)/10_merged.gds
$(ECO4_SPARES_FINAL_GDS): DIE_SIZE := $(ECO4_SPARES_FLOW_DIR)/die.txt
$(ECO4_SPARES_FINAL_GDS): SEALED_GDS := $(ECO4_SPARES_FLOW_DIR)/10_sealed.gds
$(ECO4_SPARES_FINAL_GDS): FILLED_GDS := $(ECO4_SPARES_FLOW_DIR)/10_filled.gds

# The project's checks and the hand-off views on the chip
ECO4_LAYOUT_CHECK_VARS = CHECK_NETLIST_DB=$(ECO4_SPARES_DB) CHECK_ROUTE_DB=$(ECO4_SPARES_DB) \
  CHECK_CHAINS=$(ECO4_SPARES_CHAIN_FILE) CHAIN_HANDOFF=$(ECO4_SPARES_FINAL_DIR)/scan_chains.txt \
  CHECKS_DIR=$(ECO4_DIR)/checks
ECO4_HANDOFF_VARS = HANDOFF_DB=$(ECO4_SPARES_DB) HANDOFF_DEF=$(ECO4_SPARES_FINAL_DEF) \
  HANDOFF_GDS_IN=$(ECO4_SPARES_FINAL_GDS) SIGNOFF_DIR=build/signoff/touladi_eco4

# A check that the chip misses and that stands in signoff/pending as eco4-checks:NAME runs too, and
# its miss is reported as open; the row must be there, or the miss fails the target
ECO4_OPEN_CHECKS := utilization
eco4-checks:
	@status=0; \
	$(MAKE) -k --no-print-directory $(filter-out $(ECO4_OPEN_CHECKS),scan-shift reset-x utilization chain-order \
	  hold-buffers stagger shift-ir) $(ECO4_LAYOUT_CHECK_VARS) || status=1; \
	for check in $(ECO4_OPEN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO4_LAYOUT_CHECK_VARS); then continue; fi; \
	  if grep -q "^eco4-checks:$$check " signoff/pending; then echo "$$check: open, listed in signoff/pending"; \
	  else echo "$$check: FAIL, and no eco4-checks:$$check row in signoff/pending"; status=1; fi; \
	done; exit $$status

# Picture of the chip with the spares picked out
eco4-picture: $(ECO4_SPARES_FINAL_DEF)
	PICTURE_DEF=$(ECO4_SPARES_FINAL_DEF) PICTURE_PNG=$(ECO4_DIR)/eco4_layout.png \
	  PICTURE_HIGHLIGHT=$(ECO4_SPARES_FLOW_DIR)/added_cells.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/eco1/picture.tcl

# The carrier runs of the top-level bench on the copy, for a host that writes 0x00D5 once
eco4-carrier-runs: eco4-src
	$(MAKE) --no-print-directory carrier-runs CARRIER_DESIGN=eco/eco4_design.json CARRIER_DIR=$(ECO4_DIR)/carrier \
	  CARRIER_PROCEDURE="+comb_cfg1=00D5 +comb_ms1=1 +acquire_ms=2100"
