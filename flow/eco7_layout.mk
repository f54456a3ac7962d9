# ECO 7 laid out anew, with spares
#
# ECO 7 adds a comparator of the input level to each comb canceller, about 70 cells of which
# the spare mix of the ECO 6 chip lacks a whole kind, on a path of some 25 gates that would run
# from cluster to cluster within one cycle. The ECO 7 copy of the sources is therefore laid out
# by the release's own flow, unchanged, in folders of its own, and the spare stage of release
# 1.2 then adds its spare population. The released sources stay frozen: the seven patches are
# applied to a copy under build/eco7/src.

ECO_PATCHES := eco/eco1.patch eco/eco2.patch eco/eco3.patch eco/eco4.patch eco/eco5.patch eco/eco6.patch eco/eco7.patch
ECO_SOURCES := rtl tb tests model
ECO7_DIR := build/eco7
ECO7_SRC := $(ECO7_DIR)/src
ECO7_STAMP := $(ECO7_DIR)/stamps

.PHONY: eco7-src eco7-layout eco7-spares eco7-checks eco7-picture eco7-carrier-runs

eco7-src: $(ECO7_STAMP)/applied

$(ECO7_STAMP)/src: $(ECO_PATCHES) $(shell find $(ECO_SOURCES) -type f -not -name '*.pyc') FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO7_STAMP)/applied: $(ECO7_STAMP)/src
	rm -rf $(ECO7_SRC)
	mkdir -p $(ECO7_SRC)
	cp -r $(ECO_SOURCES) $(ECO7_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --no-backup-if-mismatch -d $(ECO7_SRC) < $$patch || exit 1; done
	touch $@

ECO7_RTL_SOURCES = $(ECO7_SRC)/rtl/touladi_pkg.sv $(filter-out $(ECO7_SRC)/rtl/touladi_pkg.sv,$(wildcard $(ECO7_SRC)/rtl/*.sv))

# The release's flow on the copy, from synthesis to its timing ECO, in build/eco7
ECO7_FLOW_DIR := $(ECO7_DIR)/flow
ECO7_FINAL_DIR := $(ECO7_DIR)/final
ECO7_DB := $(ECO7_FLOW_DIR)/9_eco.odb
ECO7_CHAIN_FILE := $(ECO7_FLOW_DIR)/scan_chains.txt
ECO7_LAYOUT_VARS = SYNTH_DIR=$(ECO7_DIR)/synth FLOW_DIR=$(ECO7_FLOW_DIR) FINAL_DIR=$(ECO7_FINAL_DIR) \
  STAMP_DIR=$(ECO7_STAMP)/flow RTL_DIR=$(ECO7_SRC)/rtl RTL_SOURCES="$(ECO7_RTL_SOURCES)" \
  SYNTH_SOURCES="$(ECO7_RTL_SOURCES)"

eco7-layout: eco7-src
	$(MAKE) --no-print-directory eco $(ECO7_LAYOUT_VARS)

# Spare stage on that layout, with the release 1.2 stage's scripts and plan
ECO7_SPARES_DIR := $(ECO7_DIR)/spares
ECO7_SPARES_FLOW_DIR := $(ECO7_SPARES_DIR)/flow
ECO7_SPARES_FINAL_DIR := $(ECO7_SPARES_DIR)/final
ECO7_SPARES_SURVEY := $(ECO7_SPARES_FLOW_DIR)/survey.txt
ECO7_SPARES_PLAN := $(ECO7_SPARES_FLOW_DIR)/plan.txt
ECO7_SPARES_PLACES := $(ECO7_SPARES_FLOW_DIR)/places.txt
ECO7_SPARES_DB := $(ECO7_SPARES_FLOW_DIR)/1_spares.odb
ECO7_SPARES_CHAIN_FILE := $(ECO7_SPARES_FLOW_DIR)/scan_chains.txt
ECO7_SPARES_FINAL_DEF := $(ECO7_SPARES_FINAL_DIR)/touladi.def
ECO7_SPARES_FINAL_NETLIST := $(ECO7_SPARES_FINAL_DIR)/touladi.v
ECO7_SPARES_FINAL_GDS := $(ECO7_SPARES_FINAL_DIR)/touladi.gds

ECO7_SPARES_ENV = SPARES_START_DB=$(ECO7_DB) SPARES_START_CHAINS=$(ECO7_CHAIN_FILE) \
  SPARES_SURVEY=$(ECO7_SPARES_SURVEY) SPARES_PLACES=$(ECO7_SPARES_PLACES) SPARES_FLOW_DIR=$(ECO7_SPARES_FLOW_DIR) \
  SPARES_DB=$(ECO7_SPARES_DB) SPARES_CHAIN_FILE=$(ECO7_SPARES_CHAIN_FILE) SPARES_FINAL_DEF=$(ECO7_SPARES_FINAL_DEF) \
  SPARES_FINAL_NETLIST=$(ECO7_SPARES_FINAL_NETLIST)

eco7-spares: $(ECO7_SPARES_FINAL_GDS)

# The layout is made by the sub-make above, so its database is read and stamped here, never made
$(ECO7_STAMP)/survey: flow/spares/survey.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO7_DB)
$(ECO7_SPARES_SURVEY): $(ECO7_STAMP)/survey
	mkdir -p $(ECO7_SPARES_FLOW_DIR)
	$(ECO7_SPARES_ENV) $(LAYOUT) -log $(ECO7_SPARES_FLOW_DIR)/0_survey.log flow/spares/survey.tcl

$(ECO7_STAMP)/plan: $(ECO7_SPARES_SURVEY) scripts/spare_plan.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO7_SPARES_PLAN) $(ECO7_SPARES_PLACES) &: $(ECO7_STAMP)/plan
	python3 scripts/spare_plan.py --survey $(ECO7_SPARES_SURVEY) --plan $(ECO7_SPARES_PLAN) \
	  --summary $(ECO7_SPARES_DIR)/plan_summary.txt --lef $(STDCELL_LEF) --places $(ECO7_SPARES_PLACES)

$(ECO7_STAMP)/place: $(ECO7_SPARES_PLACES) flow/spares/place.tcl flow/settings.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO7_DB) $(ECO7_CHAIN_FILE)
$(ECO7_SPARES_DB) $(ECO7_SPARES_FINAL_DEF) $(ECO7_SPARES_FINAL_NETLIST) $(ECO7_SPARES_CHAIN_FILE) &: $(ECO7_STAMP)/place
	$(ECO7_SPARES_ENV) $(LAYOUT) -log $(ECO7_SPARES_FLOW_DIR)/1_spares.log flow/spares/place.tcl
	mkdir -p $(ECO7_SPARES_FINAL_DIR)
	cp $(ECO7_SPARES_CHAIN_FILE) $(ECO7_SPARES_FINAL_DIR)/scan_chains.txt

# GDS by the release's recipe
$(ECO7_STAMP)/gds: $(ECO7_SPARES_FINAL_DEF) flow/gds_merge.py flow/gds_fill.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO7_SPARES_FINAL_GDS): $(ECO7_STAMP)/gds
	$(make_gds)

$(ECO7_SPARES_FINAL_GDS): FLOW_DIR := $(ECO7_SPARES_FLOW_DIR)
$(ECO7_SPARES_FINAL_GDS): FINAL_DEF := $(ECO7_SPARES_FINAL_DEF)
$(ECO7_SPARES_FINAL_GDS): FINAL_GDS := $(ECO7_SPARES_FINAL_GDS)
$(ECO7_SPARES_FINAL_GDS): MERGED_GDS := $(ECO7_SPARES_FLOW_DIR)/10_merged.gds
$(ECO7_SPARES_FINAL_GDS): DIE_SIZE := $(ECO7_SPARES_FLOW_DIR)/die.txt
$(ECO7_SPARES_FINAL_GDS): SEALED_GDS := $(ECO7_SPARES_FLOW_DIR)/10_sealed.gds
$(ECO7_SPARES_FINAL_GDS): FILLED_GDS := $(ECO7_SPARES_FLOW_DIR)/10_filled.gds

# The project's checks and the hand-off views on the chip
ECO7_LAYOUT_CHECK_VARS = CHECK_NETLIST_DB=$(ECO7_SPARES_DB) CHECK_ROUTE_DB=$(ECO7_SPARES_DB) \
  CHECK_CHAINS=$(ECO7_SPARES_CHAIN_FILE) CHAIN_HANDOFF=$(ECO7_SPARES_FINAL_DIR)/scan_chains.txt \
  CHECK_GDS=$(ECO7_SPARES_FINAL_GDS) CHECKS_DIR=$(ECO7_DIR)/checks
ECO7_HANDOFF_VARS = HANDOFF_DB=$(ECO7_SPARES_DB) HANDOFF_DEF=$(ECO7_SPARES_FINAL_DEF) \
  HANDOFF_GDS_IN=$(ECO7_SPARES_FINAL_GDS) SIGNOFF_DIR=build/signoff/touladi_eco7

# A check that the chip misses and that stands in signoff/pending as eco7-checks:NAME runs too, and
# its miss is reported as open; the row must be there, or the miss fails the target
ECO7_OPEN_CHECKS := utilization
eco7-checks:
	@status=0; \
	$(MAKE) -k --no-print-directory $(filter-out $(ECO7_OPEN_CHECKS),scan-shift reset-x utilization chain-order \
	  hold-buffers stagger shift-ir tm2-space) $(ECO7_LAYOUT_CHECK_VARS) || status=1; \
	for check in $(ECO7_OPEN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO7_LAYOUT_CHECK_VARS); then continue; fi; \
	  if grep -q "^eco7-checks:$$check " signoff/pending; then echo "$$check: open, listed in signoff/pending"; \
	  else echo "$$check: FAIL, and no eco7-checks:$$check row in signoff/pending"; status=1; fi; \
	done; exit $$status

# Picture of the chip with the spares picked out
eco7-picture: $(ECO7_SPARES_FINAL_DEF)
	PICTURE_DEF=$(ECO7_SPARES_FINAL_DEF) PICTURE_PNG=$(ECO7_DIR)/eco7_layout.png \
	  PICTURE_HIGHLIGHT=$(ECO7_SPARES_FLOW_DIR)/added_cells.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/eco1/picture.tcl

# The carrier runs of the top-level bench on the copy, for a host that writes 0x00D5 once
eco7-carrier-runs: eco7-src
	$(MAKE) --no-print-directory carrier-runs CARRIER_DESIGN=eco/eco7_design.json CARRIER_DIR=$(ECO7_DIR)/carrier \
	  CARRIER_PROCEDURE="+comb_cfg1=00D5 +comb_ms1=1 +acquire_ms=2100"
