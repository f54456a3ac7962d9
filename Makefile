# touladi: synthesis and layout

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

export THREADS
export PDK_ROOT ?= /opt/pdk
export KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Layout views as the sign-off reads them: the flow platform's technology, cell, pad and bond pad
# LEFs, and the kit's SRAM LEFs
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
export TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef
export STDCELL_LEF := $(PLATFORM_LEF)/sg13g2_stdcell.lef
export IO_LEF := $(PLATFORM_LEF)/sg13g2_io.lef
export BONDPAD_LEF := $(PLATFORM_LEF)/bondpad_70x70.lef
export STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export IO_SLOW_LIB := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export SRAM_LEFS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
export SRAM_SLOW_LIBS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export SIGNOFF_SDC_DIR := /opt/signoff

# Synthesis
export RTL_DIR := rtl
export SYNTH_TOP := touladi
export SYNTH_SDC := constraints/touladi_func.sdc
FLOW_DIR := build/flow
export SYNTH_DIR := build/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/touladi.v

RTL_SOURCES := rtl/touladi_pkg.sv $(filter-out rtl/touladi_pkg.sv,$(wildcard rtl/*.sv))
export SYNTH_SOURCES := $(RTL_SOURCES)

# Layout stages, each reading the database of the one before
export FLOW_DIR
export FLOORPLAN_DB := $(FLOW_DIR)/1_floorplan.odb
export SCAN_DB := $(FLOW_DIR)/2_scan.odb
export PDN_DB := $(FLOW_DIR)/3_pdn.odb
export PLACE_DB := $(FLOW_DIR)/4_place.odb
export STITCH_DB := $(FLOW_DIR)/5_stitch.odb
export DPLACE_DB := $(FLOW_DIR)/6_dplace.odb
export CHAIN_FILE := $(FLOW_DIR)/scan_chains.txt

.PHONY: synth floorplan scan pdn place stitch dplace ci-flow check-floorplan test-floorplan-check picture clean-flow

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
stitch: $(STITCH_DB)
dplace: $(DPLACE_DB)

$(SYNTH_NETLIST): $(RTL_SOURCES) $(wildcard rtl/*.svh) $(SYNTH_SDC) constraints/touladi_common.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl flow/settings.tcl flow/read_views.tcl Makefile
	$(LAYOUT) -log $(FLOW_DIR)/1_floorplan.log flow/floorplan.tcl

$(SCAN_DB): $(FLOORPLAN_DB) flow/scan_swap.tcl
	$(LAYOUT) -log $(FLOW_DIR)/2_scan.log flow/scan_swap.tcl

$(PDN_DB): $(SCAN_DB) flow/pdn.tcl
	$(LAYOUT) -log $(FLOW_DIR)/3_pdn.log flow/pdn.tcl

$(PLACE_DB): $(PDN_DB) flow/place.tcl
	$(LAYOUT) -log $(FLOW_DIR)/4_place.log flow/place.tcl

$(STITCH_DB): $(PLACE_DB) flow/stitch.tcl
	$(LAYOUT) -log $(FLOW_DIR)/5_stitch.log flow/stitch.tcl

$(DPLACE_DB): $(STITCH_DB) flow/detail_place.tcl
	$(LAYOUT) -log $(FLOW_DIR)/6_dplace.log flow/detail_place.tcl

# Through global placement and stitching, then the checks on every mode
CI_MODES := func shift capture
ci-flow: $(STITCH_DB)
	for mode in $(CI_MODES); do \
	  CHECK_DB=$(STITCH_DB) CHECK_SDC=constraints/touladi_$$mode.sdc \
	    $(LAYOUT) -log $(FLOW_DIR)/check_$$mode.log flow/ci_checks.tcl || exit 1; \
	  if grep -E '$(LAYOUT_UNMATCHED)' $(FLOW_DIR)/check_$$mode.log; then \
	    echo "constraints of $$mode match nothing"; exit 1; fi; \
	done
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/5_stitch.def --settings flow/settings.tcl \
	  --floorplan $(FLOW_DIR)/floorplan.txt --chains $(CHAIN_FILE)

check-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/6_dplace.def --settings flow/settings.tcl \
	  --floorplan $(FLOW_DIR)/floorplan.txt --chains $(CHAIN_FILE)

# The check must refuse a floorplan that breaks its rules
test-floorplan-check:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad.def \
	  --settings flow/settings.tcl --floorplan tests/cases/floorplan_bad/floorplan.txt \
	  --chains tests/cases/floorplan_bad/chains.txt

# Picture of the placed design
picture: $(DPLACE_DB)
	PICTURE_DEF=$(FLOW_DIR)/6_dplace.def PICTURE_PNG=$(FLOW_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log $(SYNTH_DIR)
