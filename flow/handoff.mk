# Hand-off views of a finished layout, and their read-back
#
# make handoff-layout HANDOFF_DB=... HANDOFF_DEF=... HANDOFF_GDS_IN=... SIGNOFF_DIR=... points it at
# any run. The views come from the routed database, the final DEF and GDS, and the committed
# constraints alone.

HANDOFF_DIR ?= build/handoff
SIGNOFF_DIR ?= build/signoff/touladi
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift capture

# Timing views of each corner as the sign-off reads them: the flow platform's copy of the cell
# Liberty, and the kit's pads and SRAMs
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
io_corner_slow_1p08V_125C := slow_1p08V_3p0V_125C
io_corner_typ_1p20V_25C := typ_1p2V_3p3V_25C
io_corner_fast_1p32V_m40C := fast_1p32V_3p6V_m40C
sram_corner_slow_1p08V_125C := slow_1p08V_125C
sram_corner_typ_1p20V_25C := typ_1p20V_25C
sram_corner_fast_1p32V_m40C := fast_1p32V_m55C
corner_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(1).lib $(KIT)/sg13g2_io/lib/sg13g2_io_$(io_corner_$(1)).lib \
  $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_$(sram_corner_$(1)).lib)

# The extraction rules hold one nominal model. Like the sign-off, the slow and fast corners take its
# capacitance times 1.12 and 0.88, which the SPEF carries in its capacitance unit.
cap_scale_slow_1p08V_125C := 1.12
cap_scale_typ_1p20V_25C := 1
cap_scale_fast_1p32V_m40C := 0.88

# The layout read: the release's unless make is given others
ifndef HANDOFF_DB
HANDOFF_DB := $(ECO_DB)
endif
ifndef HANDOFF_DEF
HANDOFF_DEF := $(FINAL_DEF)
endif
ifndef HANDOFF_GDS_IN
HANDOFF_GDS_IN := $(FINAL_GDS)
endif
handoff-views handoff-check: ECO_DB = $(HANDOFF_DB)
handoff-views handoff-check: FINAL_DEF = $(HANDOFF_DEF)
handoff-views handoff-check: FINAL_GDS = $(HANDOFF_GDS_IN)

HANDOFF_INPUTS = $(ECO_DB) $(FINAL_DEF) $(FINAL_GDS) $(SIGNOFF_DIR)/report.json $(SIGNOFF_DIR)/activity/activity.tcl
HANDOFF_SCAN_SHIFT = python3 scripts/scan_shift.py --simulate "$(SIMULATE_NETLIST)" \
  --models tests/netlist/cells.v tests/netlist/bondpad.v --library $(KIT_MODELS) --bench tests/netlist/scan_shift_tb.sv

.PHONY: handoff handoff-release handoff-layout handoff-views handoff-check test-handoff-annotation

# make handoff writes the views of the ECO 7 copy laid out anew, with spares, and
# make handoff-release those of release 1.0
handoff:
	$(MAKE) --no-print-directory handoff-layout $(ECO7_HANDOFF_VARS) HANDOFF_DIR=$(ECO7_DIR)/handoff

handoff-release:
	$(MAKE) --no-print-directory handoff-layout

handoff-layout: handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views:
	@for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "handoff: $$input is missing"; exit 1; }; done
	rm -rf $(HANDOFF_WORK) $(HANDOFF_DIR)/ir $(HANDOFF_DIR)/touladi* $(HANDOFF_DIR)/readback.txt
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/ir

# GDS as signed off
	cp $(FINAL_GDS) $(HANDOFF_DIR)/touladi.gds

# Netlists, abstract, pinout and chains from the routed database
	HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) -log $(HANDOFF_WORK)/views.log flow/handoff/views.tcl
	PINOUT=$(HANDOFF_DIR)/touladi_pinout.csv $(LAYOUT) -log $(HANDOFF_WORK)/pinout.log flow/handoff/pinout.tcl
	CHAIN_ORDER=$(HANDOFF_DIR)/touladi_scan_chains.txt $(LAYOUT) -log $(HANDOFF_WORK)/scan_chains.log \
	  flow/handoff/scan_chains.tcl

# Constraints of each mode
	for mode in $(HANDOFF_MODES); do \
	  python3 flow/handoff/write_sdc.py constraints/touladi_$$mode.sdc $(HANDOFF_DIR)/touladi_$$mode.sdc || exit 1; \
	done

# Parasitics at each corner
	SPEF_OUT=$(HANDOFF_WORK)/nominal.spef $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/handoff/extract.tcl \
	  > $(HANDOFF_WORK)/extract.log 2>&1
	$(foreach corner,$(HANDOFF_CORNERS),sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(cap_scale_$(corner)) PF/' \
	  $(HANDOFF_WORK)/nominal.spef > $(HANDOFF_DIR)/touladi_$(corner).spef;)
	rm $(HANDOFF_WORK)/nominal.spef

# Chip model of each corner, one timer run a corner, then the derates put into its setup and hold arcs
	$(foreach corner,$(HANDOFF_CORNERS),CORNER=$(corner) CORNER_LIBS="$(call corner_libs,$(corner))" \
	  HANDOFF_DIR=$(HANDOFF_DIR) PLAIN_MODEL=$(HANDOFF_WORK)/model_$(corner)_plain.lib \
	  CHECK_SLACKS=$(HANDOFF_WORK)/model_$(corner)_arcs.txt \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/handoff/timing_model.tcl \
	  > $(HANDOFF_WORK)/model_$(corner).log 2>&1 && \
	  python3 flow/handoff/derate_model.py $(HANDOFF_WORK)/model_$(corner)_plain.lib \
	  $(HANDOFF_WORK)/model_$(corner)_arcs.txt $(HANDOFF_DIR)/touladi_$(corner).lib >> $(HANDOFF_WORK)/model_$(corner).log \
	  || { echo "handoff: model of $(corner) failed"; exit 1; };)

# IR drop of both workloads
	CORNER=typ_1p20V_25C CORNER_LIBS="$(call corner_libs,typ_1p20V_25C)" HANDOFF_DIR=$(HANDOFF_DIR) \
	  IR_MAP_DIR=$(HANDOFF_DIR)/ir ACTIVITY=$(SIGNOFF_DIR)/activity/activity.tcl \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/handoff/function_ir.tcl > $(HANDOFF_WORK)/function_ir.log 2>&1
	$(MAKE) --no-print-directory shift-ir CHECK_ROUTE_DB=$(ECO_DB) IR_MAP_DIR=$(HANDOFF_DIR)/ir \
	  > $(HANDOFF_WORK)/shift_ir.log 2>&1
	python3 flow/handoff/ir_table.py $(HANDOFF_WORK)/function_ir.log $(HANDOFF_WORK)/shift_ir.log \
	  $(HANDOFF_DIR)/ir/ir_drop.csv

# Each view read back by the tool that uses it, then compared with the sign-off's report. A run
# that fails leaves its results missing, which the comparison counts as a failure.
handoff-check:
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/*.tsv $(HANDOFF_WORK)/gds.log $(HANDOFF_WORK)/scan_shift.log $(HANDOFF_DIR)/readback.txt
	-$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),MODE=$(mode) CORNER=$(corner) \
	  CORNER_LIBS="$(call corner_libs,$(corner))" HANDOFF_DIR=$(HANDOFF_DIR) \
	  RESULTS=$(HANDOFF_WORK)/timing_$(mode)_$(corner).tsv $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  flow/handoff/check_timing.tcl > $(HANDOFF_WORK)/timing_$(mode)_$(corner).log 2>&1;))
	python3 flow/handoff/board.py $(HANDOFF_DIR)/touladi.lef $(HANDOFF_WORK)/board.v
	-$(foreach corner,$(HANDOFF_CORNERS),CORNER=$(corner) HANDOFF_DIR=$(HANDOFF_DIR) BOARD_NETLIST=$(HANDOFF_WORK)/board.v \
	  MODEL_LIB=$(HANDOFF_DIR)/touladi_$(corner).lib MODEL_VIEW=model_derated RESULTS=$(HANDOFF_WORK)/model_$(corner).tsv \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/handoff/check_model.tcl \
	  > $(HANDOFF_WORK)/check_model_$(corner).log 2>&1; \
	  CORNER=$(corner) HANDOFF_DIR=$(HANDOFF_DIR) BOARD_NETLIST=$(HANDOFF_WORK)/board.v \
	  MODEL_LIB=$(HANDOFF_WORK)/model_$(corner)_plain.lib MODEL_VIEW=model RESULTS=$(HANDOFF_WORK)/model_plain_$(corner).tsv \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/handoff/check_model.tcl \
	  > $(HANDOFF_WORK)/check_model_plain_$(corner).log 2>&1;)
	-HANDOFF_DIR=$(HANDOFF_DIR) RESULTS=$(HANDOFF_WORK)/netlist_pg.tsv $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  flow/handoff/check_netlist.tcl > $(HANDOFF_WORK)/netlist_pg.log 2>&1
	HANDOFF_GDS=$(HANDOFF_DIR)/touladi.gds $(KLAYOUT) -zz -r flow/handoff/read_gds.py > $(HANDOFF_WORK)/gds.log 2>&1
	-$(HANDOFF_SCAN_SHIFT) --netlist $(HANDOFF_DIR)/touladi.v --chains $(HANDOFF_DIR)/touladi_scan_chains.txt \
	  --work $(HANDOFF_WORK)/scan_shift > $(HANDOFF_WORK)/scan_shift.log 2>&1
	python3 flow/handoff/compare.py $(HANDOFF_DIR) $(SIGNOFF_DIR) flow/settings.tcl

# Bad case of the read-back: the slow SPEF without one loaded core net must fail the
# unannotated-driver check. It reads the views of make handoff (HANDOFF_DIR), which it leaves as
# they are.
ANNOTATION_BAD := $(HANDOFF_WORK)/annotation_bad
test-handoff-annotation:
	rm -rf $(ANNOTATION_BAD)
	mkdir -p $(ANNOTATION_BAD)
	python3 tests/cases/handoff_annotation_bad/drop_net.py $(HANDOFF_DIR)/touladi_slow_1p08V_125C.spef \
	  $(ANNOTATION_BAD)/touladi_slow_1p08V_125C.spef
	ln -s $(abspath $(HANDOFF_DIR))/touladi.v $(abspath $(HANDOFF_DIR))/touladi_func.sdc $(ANNOTATION_BAD)/
	-MODE=func CORNER=slow_1p08V_125C CORNER_LIBS="$(call corner_libs,slow_1p08V_125C)" HANDOFF_DIR=$(ANNOTATION_BAD) \
	  RESULTS=$(ANNOTATION_BAD)/timing.tsv $(OPENROAD) -threads $(THREADS) -no_splash -exit \
	  flow/handoff/check_timing.tcl > $(ANNOTATION_BAD)/timing.log 2>&1
	@status=0; python3 flow/handoff/compare.py --annotation $(ANNOTATION_BAD)/timing.tsv \
	  > $(ANNOTATION_BAD)/compare.txt 2>&1 || status=$$?; cat $(ANNOTATION_BAD)/compare.txt; \
	  if [ $$status -ne 0 ] && grep -qE 'FAIL .* [1-9][0-9]* on loaded core nets' $(ANNOTATION_BAD)/compare.txt; then \
	    echo "$@: PASS, the bad case failed"; else echo "$@: FAIL, the bad case was not caught"; exit 1; fi
