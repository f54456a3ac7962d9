# Spare cells in the base layers of the release 1.1 layout
#
# The stage starts from ECO 1's final database and adds the planned spare and tie cells in free
# sites, with every cell of the start held. The spare base keeps ECO 1's synthesized netlist.

SPARES_DIR := build/spares
SPARES_FLOW_DIR := $(SPARES_DIR)/flow
SPARES_FINAL_DIR := $(SPARES_DIR)/final
SPARES_STAMP := $(SPARES_DIR)/stamps
SPARES_SURVEY := $(SPARES_FLOW_DIR)/survey.txt
SPARES_PLAN := $(SPARES_FLOW_DIR)/plan.txt
SPARES_PLACES := $(SPARES_FLOW_DIR)/places.txt
SPARES_DB := $(SPARES_FLOW_DIR)/1_spares.odb
SPARES_CHAIN_FILE := $(SPARES_FLOW_DIR)/scan_chains.txt
SPARES_FINAL_DEF := $(SPARES_FINAL_DIR)/touladi.def
SPARES_FINAL_NETLIST := $(SPARES_FINAL_DIR)/touladi.v
SPARES_FINAL_GDS := $(SPARES_FINAL_DIR)/touladi.gds
SPARES_PICTURE := $(SPARES_DIR)/spares_layout.png

SPARES_ENV = SPARES_START_DB=$(ECO1_CLOSE_DB) SPARES_START_CHAINS=$(ECO1_CHAIN_FILE) SPARES_SURVEY=$(SPARES_SURVEY) \
  SPARES_PLACES=$(SPARES_PLACES) SPARES_FLOW_DIR=$(SPARES_FLOW_DIR) SPARES_DB=$(SPARES_DB) \
  SPARES_CHAIN_FILE=$(SPARES_CHAIN_FILE) SPARES_FINAL_DEF=$(SPARES_FINAL_DEF) SPARES_FINAL_NETLIST=$(SPARES_FINAL_NETLIST)

.PHONY: spares spares-plan spares-place spares-gds spares-picture spares-checks

spares: $(SPARES_FINAL_GDS)
spares-plan: $(SPARES_PLACES)
spares-place: $(SPARES_FINAL_DEF)
spares-gds: $(SPARES_FINAL_GDS)

# Survey and plan of the ECO 1 layout
# ECO 1's database is read and stamped, never made here, as its stages are in eco1.mk
$(SPARES_STAMP)/survey: flow/spares/survey.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO1_CLOSE_DB)
$(SPARES_SURVEY): $(SPARES_STAMP)/survey
	mkdir -p $(SPARES_FLOW_DIR)
	$(SPARES_ENV) $(LAYOUT) -log $(SPARES_FLOW_DIR)/0_survey.log flow/spares/survey.tcl

$(SPARES_STAMP)/plan: $(SPARES_SURVEY) scripts/spare_plan.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(SPARES_PLAN) $(SPARES_PLACES) &: $(SPARES_STAMP)/plan
	python3 scripts/spare_plan.py --survey $(SPARES_SURVEY) --plan $(SPARES_PLAN) --summary $(SPARES_DIR)/plan_summary.txt \
	  --lef $(STDCELL_LEF) --places $(SPARES_PLACES)

# Placement, ties, clocks, chains and routing
$(SPARES_STAMP)/place: $(SPARES_PLACES) flow/spares/place.tcl flow/settings.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO1_CLOSE_DB) $(ECO1_CHAIN_FILE)
$(SPARES_DB) $(SPARES_FINAL_DEF) $(SPARES_FINAL_NETLIST) $(SPARES_CHAIN_FILE) &: $(SPARES_STAMP)/place
	$(SPARES_ENV) $(LAYOUT) -log $(SPARES_FLOW_DIR)/1_spares.log flow/spares/place.tcl
	mkdir -p $(SPARES_FINAL_DIR)
	cp $(SPARES_CHAIN_FILE) $(SPARES_FINAL_DIR)/scan_chains.txt

# GDS by the release's recipe
$(SPARES_STAMP)/gds: $(SPARES_FINAL_DEF) flow/gds_merge.py flow/gds_fill.py FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(SPARES_FINAL_GDS): $(SPARES_STAMP)/gds
	$(make_gds)

$(SPARES_FINAL_GDS): FLOW_DIR := $(SPARES_FLOW_DIR)
$(SPARES_FINAL_GDS): FINAL_DEF := $(SPARES_FINAL_DEF)
$(SPARES_FINAL_GDS): FINAL_GDS := $(SPARES_FINAL_GDS)
$(SPARES_FINAL_GDS): MERGED_GDS := $(SPARES_FLOW_DIR)/10_merged.gds
$(SPARES_FINAL_GDS): DIE_SIZE := $(SPARES_FLOW_DIR)/die.txt
$(SPARES_FINAL_GDS): SEALED_GDS := $(SPARES_FLOW_DIR)/10_sealed.gds
$(SPARES_FINAL_GDS): FILLED_GDS := $(SPARES_FLOW_DIR)/10_filled.gds

# The project's checks on the spare base
SPARES_CHECK_VARS = CHECK_NETLIST_DB=$(SPARES_DB) CHECK_ROUTE_DB=$(SPARES_DB) CHECK_CHAINS=$(SPARES_CHAIN_FILE) \
  CHAIN_HANDOFF=$(SPARES_FINAL_DIR)/scan_chains.txt CHECKS_DIR=$(SPARES_DIR)/checks
spares-checks:
	$(MAKE) --no-print-directory checks $(SPARES_CHECK_VARS)

# Picture with the clusters picked out
spares-picture: $(SPARES_FINAL_DEF)
	PICTURE_DEF=$(SPARES_FINAL_DEF) PICTURE_PNG=$(SPARES_PICTURE) PICTURE_HIGHLIGHT=$(SPARES_FLOW_DIR)/added_cells.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/eco1/picture.tcl
