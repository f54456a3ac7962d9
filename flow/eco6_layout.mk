# ECO 6 laid out anew, with spares
#
# ECO 6 adds about 130 flops to the three comb channels, far more than the spare flops of the
# ECO 5 layout can carry (6 of them on clock leaves with room), and an ECO on all layers of a
# final database already failed for ECO 4 (flow/eco4.mk, runs e15 and e16). The ECO 6 copy of the
# sources is therefore laid out by the release's own flow, unchanged, in folders of its own, and
# the spare stage of release 1.2 then adds its spare population. The released sources stay
# frozen: the six patches are applied to a copy under build/eco6/src.

ECO_PATCHES := eco/eco1.patch eco/eco2.patch eco/eco3.patch eco/eco4.patch eco/eco5.patch eco/eco6.patch
ECO_SOURCES := rtl tb tests model
ECO6_DIR := build/eco6
ECO6_SRC := $(ECO6_DIR)/src
ECO6_STAMP := $(ECO6_DIR)/stamps

.PHONY: eco6-src eco6-layout eco6-spares eco6-checks eco6-picture eco6-carrier-runs

eco6-src: $(ECO6_STAMP)/applied

$(ECO6_STAMP)/src: $(ECO_PATCHES) $(shell find $(ECO_SOURCES) -type f -not -name '*.pyc') FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO6_STAMP)/applied: $(ECO6_STAMP)/src
	rm -rf $(ECO6_SRC)
	mkdir -p $(ECO6_SRC)
	cp -r $(ECO_SOURCES) $(ECO6_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --no-backup-if-mismatch -d $(ECO6_SRC) < $$patch || exit 1; done
	touch $@

ECO6_RTL_SOURCES = $(ECO6_SRC)/rtl/touladi_pkg.sv $(filter-out $(ECO6_SRC)/rtl/touladi_pkg.sv,$(wildcard $(ECO6_SRC)/rtl/*.sv))

# The release's flow on the copy, from synthesis to its timing ECO, in build/eco6
ECO6_FLOW_DIR := $(ECO6_DIR)/flow
ECO6_FINAL_DIR := $(ECO6_DIR)/final
ECO6_DB := $(ECO6_FLOW_DIR)/9_eco.odb
ECO6_CHAIN_FILE := $(ECO6_FLOW_DIR)/scan_chains.txt
ECO6_LAYOUT_VARS = SYNTH_DIR=$(ECO6_DIR)/synth FLOW_DIR=$(ECO6_FLOW_DIR) FINAL_DIR=$(ECO6_FINAL_DIR) \
  STAMP_DIR=$(ECO6_STAMP)/flow RTL_DIR=$(ECO6_SRC)/rtl RTL_SOURCES="$(ECO6_RTL_SOURCES)" \
  SYNTH_SOURCES="$(ECO6_RTL_SOURCES)"

eco6-layout: eco6-src
	$(MAKE) --no-print-directory eco $(ECO6_LAYOUT_VARS)

# Spare stage on that layout, with the release 1.2 stage's scripts and plan
ECO6_SPARES_DIR := $(ECO6_DIR)/spares
ECO6_SPARES_FLOW_DIR := $(ECO6_SPARES_DIR)/flow
ECO6_SPARES_FINAL_DIR := $(ECO6_SPARES_DIR)/final
ECO6_SPARES_SURVEY := $(ECO6_SPARES_FLOW_DIR)/survey.txt
ECO6_SPARES_PLAN := $(ECO6_SPARES_FLOW_DIR)/plan.txt
ECO6_SPARES_PLACES := $(ECO6_SPARES_FLOW_DIR)/places.txt
ECO6_SPARES_DB := $(ECO6_SPARES_FLOW_DIR)/1_spares.odb
ECO6_SPARES_CHAIN_FILE := $(ECO6_SPARES_FLOW_DIR)/scan_chains.txt
ECO6_SPARES_FINAL_DEF := $(ECO6_SPARES_FINAL_DIR)/touladi.def
ECO6_SPARES_FINAL_NETLIST := $(ECO6_SPARES_FINAL_DIR)/touladi.v
ECO6_SPARES_FINAL_GDS := $(ECO6_SPARES_FINAL_DIR)/touladi.gds

ECO6_SPARES_ENV = SPARES_START_DB=$(ECO6_DB) SPARES_START_CHAINS=$(ECO6_CHAIN_FILE) \
  SPARES_SURVEY=$(ECO6_SPARES_SURVEY) SPARES_PLACES=$(ECO6_SPARES_PLACES) SPARES_FLOW_DIR=$(ECO6_SPARES_FLOW_DIR) \
  SPARES_DB=$(ECO6_SPARES_DB) SPARES_CHAIN_FILE=$(ECO6_SPARES_CHAIN_FILE) SPARES_FINAL_DEF=$(ECO6_SPARES_FINAL_DEF) \
  SPARES_FINAL_NETLIST=$(ECO6_SPARES_FINAL_NETLIST)

eco6-spares: $(ECO6_SPARES_FINAL_GDS)

# The layout is made by the sub-make above, so its database is read and stamped here, never made
$(ECO6_STAMP)/survey: flow/spares/survey.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO6_DB)
$(ECO6_SPARES_SURVEY): $(ECO6_STAMP)/survey
	mkdir -p $(ECO6_SPARES_FLOW_DIR)
	$(ECO6_SPARES_ENV) $(LAYOUT) -log $(ECO6_SPARES_FLOW_DIR)/0_survey.log flow/spares/survey.tcl

$(ECO6_STAMP)/plan: $(ECO6_SPARES_SURVEY) scripts/spare_plan.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO6_SPARES_PLAN) $(ECO6_SPARES_PLACES) &: $(ECO6_STAMP)/plan
	python3 scripts/spare_plan.py --survey $(ECO6_SPARES_SURVEY) --plan $(ECO6_SPARES_PLAN) \
	  --summary $(ECO6_SPARES_DIR)/plan_summary.txt --lef $(STDCELL_LEF) --places $(ECO6_SPARES_PLACES)

$(ECO6_STAMP)/place: $(ECO6_SPARES_PLACES) flow/spares/place.tcl flow/settings.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO6_DB) $(ECO6_CHAIN_FILE)
$(ECO6_SPARES_DB) $(ECO6_SPARES_FINAL_DEF) $(ECO6_SPARES_FINAL_NETLIST) $(ECO6_SPARES_CHAIN_FILE) &: $(ECO6_STAMP)/place
	$(ECO6_SPARES_ENV) $(LAYOUT) -log $(ECO6_SPARES_FLOW_DIR)/1_spares.log flow/spares/place.tcl
	mkdir -p $(ECO6_SPARES_FINAL_DIR)
	cp $(ECO6_SPARES_CHAIN_FILE) $(ECO6_SPARES_FINAL_DIR)/scan_chains.txt

# GDS by the release's recipe
$(ECO6_STAMP)/gds: $(ECO6_SPARES_FINAL_DEF) flow/gds_merge.py flow/gds_fill.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ECO6_SPARES_FINAL_GDS): $(ECO6_STAMP)/gds
	$(make_gds)

$(ECO6_SPARES_FINAL_GDS): FLOW_DIR := $(ECO6_SPARES_FLOW_DIR)
$(ECO6_SPARES_FINAL_GDS): FINAL_DEF := $(ECO6_SPARES_FINAL_DEF)
$(ECO6_SPARES_FINAL_GDS): FINAL_GDS := $(ECO6_SPARES_FINAL_GDS)
$(ECO6_SPARES_FINAL_GDS): MERGED_GDS := $(ECO6_SPARES_FLOW_DIR)/10_merged.gds
$(ECO6_SPARES_FINAL_GDS): DIE_SIZE := $(ECO6_SPARES_FLOW_DIR)/die.txt
$(ECO6_SPARES_FINAL_GDS): SEALED_GDS := $(ECO6_SPARES_FLOW_DIR)/10_sealed.gds
$(ECO6_SPARES_FINAL_GDS): FILLED_GDS := $(ECO6_SPARES_FLOW_DIR)/10_filled.gds

# The project's checks and the hand-off views on the chip
ECO6_LAYOUT_CHECK_VARS = CHECK_NETLIST_DB=$(ECO6_SPARES_DB) CHECK_ROUTE_DB=$(ECO6_SPARES_DB) \
  CHECK_CHAINS=$(ECO6_SPARES_CHAIN_FILE) CHAIN_HANDOFF=$(ECO6_SPARES_FINAL_DIR)/scan_chains.txt \
  CHECK_GDS=$(ECO6_SPARES_FINAL_GDS) CHECKS_DIR=$(ECO6_DIR)/checks
ECO6_HANDOFF_VARS = HANDOFF_DB=$(ECO6_SPARES_DB) HANDOFF_DEF=$(ECO6_SPARES_FINAL_DEF) \
  HANDOFF_GDS_IN=$(ECO6_SPARES_FINAL_GDS) SIGNOFF_DIR=build/signoff/touladi_eco6

# A check that the chip misses and that stands in signoff/pending as eco6-checks:NAME runs too, and
# its miss is reported as open; the row must be there, or the miss fails the target
ECO6_OPEN_CHECKS := utilization
eco6-checks:
	@status=0; \
	$(MAKE) -k --no-print-directory $(filter-out $(ECO6_OPEN_CHECKS),scan-shift reset-x utilization chain-order \
	  hold-buffers stagger shift-ir tm2-space) $(ECO6_LAYOUT_CHECK_VARS) || status=1; \
	for check in $(ECO6_OPEN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO6_LAYOUT_CHECK_VARS); then continue; fi; \
	  if grep -q "^eco6-checks:$$check " signoff/pending; then echo "$$check: open, listed in signoff/pending"; \
	  else echo "$$check: FAIL, and no eco6-checks:$$check row in signoff/pending"; status=1; fi; \
	done; exit $$status

# Picture of the chip with the spares picked out
eco6-picture: $(ECO6_SPARES_FINAL_DEF)
	PICTURE_DEF=$(ECO6_SPARES_FINAL_DEF) PICTURE_PNG=$(ECO6_DIR)/eco6_layout.png \
	  PICTURE_HIGHLIGHT=$(ECO6_SPARES_FLOW_DIR)/added_cells.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/eco1/picture.tcl

# The carrier runs of the top-level bench on the copy, for a host that writes 0x00D5 once
eco6-carrier-runs: eco6-src
	$(MAKE) --no-print-directory carrier-runs CARRIER_DESIGN=eco/eco6_design.json CARRIER_DIR=$(ECO6_DIR)/carrier \
	  CARRIER_PROCEDURE="+comb_cfg1=00D5 +comb_ms1=1 +acquire_ms=2100"
