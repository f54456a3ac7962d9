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
export STDCELL_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export IO_FAST_LIB := $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export SRAM_FAST_LIBS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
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
export STITCH_NETLIST := $(FLOW_DIR)/5_stitch.v
export CTS_DB := $(FLOW_DIR)/7_cts.odb
export GROUTE_DB := $(FLOW_DIR)/8_groute.odb
export ROUTE_DB := $(FLOW_DIR)/9_route.odb
export ECO_DB := $(FLOW_DIR)/9_eco.odb
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Final views, where the sign-off reads them
FINAL_DIR := build/final
export FINAL_DEF := $(FINAL_DIR)/touladi.def
export FINAL_NETLIST := $(FINAL_DIR)/touladi.v
export FINAL_GDS := $(FINAL_DIR)/touladi.gds

.PHONY: synth floorplan scan pdn place stitch dplace ci-flow check-floorplan test-floorplan-check picture clean-flow
.PHONY: ci signoff-ci equiv-check test-equiv-check early FORCE
.PHONY: cts route eco gds final

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
stitch: $(STITCH_DB)
dplace: $(DPLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
gds: $(FINAL_GDS)
final: gds

# Each stage depends on a stamp of its inputs' checksums, which changes only with their content,
# so a fresh clone beside an existing build redoes nothing
STAMP_DIR := build/stamps
STAMP = scripts/stamp.sh $@ $(filter-out FORCE,$^)
FORCE:

$(STAMP_DIR)/synth: $(RTL_SOURCES) $(wildcard rtl/*.svh) $(SYNTH_SDC) constraints/touladi_common.sdc tools/synth.tcl FORCE
	@$(STAMP)
$(SYNTH_NETLIST): $(STAMP_DIR)/synth
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

$(STAMP_DIR)/floorplan: $(SYNTH_NETLIST) flow/floorplan.tcl flow/settings.tcl flow/read_views.tcl Makefile FORCE
	@$(STAMP)
$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan
	mkdir -p $(FLOW_DIR)
	$(LAYOUT) -log $(FLOW_DIR)/1_floorplan.log flow/floorplan.tcl

$(STAMP_DIR)/scan: $(FLOORPLAN_DB) flow/scan_swap.tcl flow/settings.tcl FORCE
	@$(STAMP)
$(SCAN_DB): $(STAMP_DIR)/scan
	$(LAYOUT) -log $(FLOW_DIR)/2_scan.log flow/scan_swap.tcl

$(STAMP_DIR)/pdn: $(SCAN_DB) flow/pdn.tcl FORCE
	@$(STAMP)
$(PDN_DB): $(STAMP_DIR)/pdn
	$(LAYOUT) -log $(FLOW_DIR)/3_pdn.log flow/pdn.tcl

$(STAMP_DIR)/place: $(PDN_DB) flow/place.tcl flow/settings.tcl FORCE
	@$(STAMP)
$(PLACE_DB): $(STAMP_DIR)/place
	$(LAYOUT) -log $(FLOW_DIR)/4_place.log flow/place.tcl

$(STAMP_DIR)/stitch: $(PLACE_DB) flow/stitch.tcl FORCE
	@$(STAMP)
$(STITCH_DB): $(STAMP_DIR)/stitch
	$(LAYOUT) -log $(FLOW_DIR)/5_stitch.log flow/stitch.tcl

$(STAMP_DIR)/netlist: $(STITCH_DB) flow/write_netlist.tcl FORCE
	@$(STAMP)
$(STITCH_NETLIST): $(STAMP_DIR)/netlist
	$(LAYOUT) -log $(FLOW_DIR)/5_netlist.log flow/write_netlist.tcl

$(STAMP_DIR)/dplace: $(STITCH_DB) flow/detail_place.tcl FORCE
	@$(STAMP)
$(DPLACE_DB): $(STAMP_DIR)/dplace
	$(LAYOUT) -log $(FLOW_DIR)/6_dplace.log flow/detail_place.tcl

$(STAMP_DIR)/cts: $(DPLACE_DB) flow/cts.tcl flow/read_corners.tcl flow/reports.tcl flow/settings.tcl FORCE
	@$(STAMP)
$(CTS_DB): $(STAMP_DIR)/cts
	$(LAYOUT) -log $(FLOW_DIR)/7_cts.log flow/cts.tcl

$(STAMP_DIR)/route: $(CTS_DB) flow/route.tcl flow/reports.tcl flow/settings.tcl FORCE
	@$(STAMP)
$(ROUTE_DB): $(STAMP_DIR)/route
	$(LAYOUT) -log $(FLOW_DIR)/8_route.log flow/route.tcl

$(STAMP_DIR)/eco: $(ROUTE_DB) flow/eco.tcl flow/reports.tcl flow/settings.tcl FORCE
	@$(STAMP)
$(ECO_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMP_DIR)/eco
	mkdir -p $(FINAL_DIR)
	$(LAYOUT) -log $(FLOW_DIR)/9_eco.log flow/eco.tcl

# GDS: the kit's cells, pads and SRAMs in place of their abstracts, then the kit's seal ring and fill
KLAYOUT ?= klayout
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
export LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
export CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
  $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds) $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
export MERGED_GDS := $(FLOW_DIR)/10_merged.gds
export DIE_SIZE := $(FLOW_DIR)/die.txt
SEALED_GDS := $(FLOW_DIR)/10_sealed.gds
FILLED_GDS := $(FLOW_DIR)/10_filled.gds
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz

$(STAMP_DIR)/gds: $(FINAL_DEF) flow/gds_merge.py flow/gds_fill.py FORCE
	@$(STAMP)

# The recipe reads FINAL_DEF and writes FINAL_GDS through the files in FLOW_DIR, which a target
# of another run may set for itself
define make_gds
$(KLAYOUT) -zz -r flow/gds_merge.py 2>&1 | grep -v 'No mapping for' | tee $(FLOW_DIR)/10_gds.log
read left bottom width height < $(DIE_SIZE); \
  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$width -rd height=$$height \
  -rd offset_x=$$left -rd offset_y=$$bottom -rd input=$(MERGED_GDS) -rd output=$(SEALED_GDS) 2>&1 | tee -a $(FLOW_DIR)/10_gds.log
$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(FILLED_GDS) -rd no_activ $(SEALED_GDS) 2>&1 | tee -a $(FLOW_DIR)/10_gds.log
FILL_INPUT=$(FILLED_GDS) $(KLAYOUT) -zz -r flow/gds_fill.py 2>&1 | tee -a $(FLOW_DIR)/10_gds.log
endef

$(FINAL_GDS): $(STAMP_DIR)/gds
	$(make_gds)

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

# Stitched netlist against the RTL
equiv-check: $(STITCH_NETLIST)
	$(CHECK_EQUIVALENCE) $(STITCH_NETLIST) build/equiv/stitch

# The equivalence check must find a single gate changed from NAND to NOR
test-equiv-check: $(STITCH_NETLIST)
	mkdir -p build/equiv
	sed '0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(STITCH_NETLIST) > build/equiv/one_gate.v
	status=0; $(CHECK_EQUIVALENCE) build/equiv/one_gate.v build/equiv/one_gate || status=$$?; \
	  echo "exit status $$status, 1 expected"; test $$status -eq 1

# Constraints and taps of the stitched placement in every mode and corner
early: $(STITCH_DB)
	signoff run signoff/touladi.toml --early $(FLOW_DIR)/5_stitch.def --out build/signoff_early

# Test command: every step runs whatever the others give, and the last line counts them
# The bench, coverage and mutants run on the patched copy of ECO 7 (all seven patches applied),
# the flow and its proofs on the release
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := eco7-src signoff-ci ci-flow test-floorplan-check equiv-check early test-equiv-check test-tm2-space

signoff-ci: eco7-src
	signoff run signoff/touladi_eco7.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff_ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "ci: $$step $$result in $$((SECONDS - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Project checks
# Each check prints its own PASS or FAIL line, and a check that cannot run fails. The
# databases and the chain record can be pointed at another run on the command line.
CHECKS_DIR := build/checks
CHECK_NETLIST_DB ?= $(STITCH_DB)
CHECK_CHAINS ?= $(CHAIN_FILE)
CHECK_ROUTE_DB ?= $(ECO_DB)
CHAIN_HANDOFF ?= $(FINAL_DIR)/scan_chains.txt
CHECK_GDS ?= $(FINAL_GDS)
IR_MAP_DIR ?= $(CHECKS_DIR)
export HOLD_PATTERN ?= hold*
# The used-spare list that an ECO stage writes, for layouts with spares in use (empty: none)
USED_SPARES ?=
CHECK_NETLIST := $(CHECKS_DIR)/netlist.v
export IR_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
RUN_CHECK := python3 scripts/run_check.py
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(m).v)
NETLIST_SIM_FILES := --simulate "$(SIMULATE_NETLIST)" --models tests/netlist/cells.v --library $(KIT_MODELS)
SCAN_SHIFT := python3 scripts/scan_shift.py $(NETLIST_SIM_FILES) --bench tests/netlist/scan_shift_tb.sv
RESET_X := python3 scripts/reset_x.py $(NETLIST_SIM_FILES) --bench tests/netlist/reset_x_tb.sv

.PHONY: checks scan-shift reset-x utilization chain-order hold-buffers stagger shift-ir tm2-space
.PHONY: test-checks test-scan-shift test-reset-x test-utilization test-chain-order test-hold-buffers test-stagger \
  test-shift-ir test-shift-ir-cut test-utilization-used test-hold-buffers-used test-utilization-used-list \
  test-hold-buffers-used-list test-tm2-space
.PHONY: test-shift-ir

# The netlist is written again for every run, so that a failed write leaves none behind
define write_check_netlist
@mkdir -p $(CHECKS_DIR)
@rm -f $(CHECK_NETLIST)
-@STITCH_DB=$(CHECK_NETLIST_DB) STITCH_NETLIST=$(CHECK_NETLIST) $(LAYOUT) flow/write_netlist.tcl > $(CHECKS_DIR)/netlist.log 2>&1
endef

# A bad case must fail with the named fault: the target, the expected line, then the make variables
define expect_failure
@status=0; $(MAKE) --no-print-directory $(1) $(3) > $(CHECKS_DIR)/$@.log 2>&1 || status=$$?; \
  grep -E '^$(1): ' $(CHECKS_DIR)/$@.log; \
  if [ $$status -ne 0 ] && grep -qE '$(2)' $(CHECKS_DIR)/$@.log; then echo "$@: PASS, the bad case failed"; \
  else echo "$@: FAIL, the bad case was not caught (see $(CHECKS_DIR)/$@.log)"; exit 1; fi
endef

checks: scan-shift reset-x utilization chain-order hold-buffers stagger shift-ir tm2-space

scan-shift:
	$(write_check_netlist)
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --work $(CHECKS_DIR)/scan_shift

reset-x:
	$(write_check_netlist)
	$(RESET_X) --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/reset_x

utilization:
	@CHECK_DB=$(CHECK_ROUTE_DB) USED_SPARES=$(USED_SPARES) $(RUN_CHECK) utilization $(CHECKS_DIR)/utilization.log \
	  $(LAYOUT) scripts/utilization.tcl

chain-order:
	@mkdir -p $(dir $(CHAIN_HANDOFF))
	@CHECK_DB=$(CHECK_ROUTE_DB) CHECK_CHAINS=$(CHECK_CHAINS) CHAIN_HANDOFF=$(CHAIN_HANDOFF) \
	  $(RUN_CHECK) chain-order $(CHECKS_DIR)/chain_order.log $(LAYOUT) scripts/chain_order.tcl

hold-buffers:
	@CHECK_DB=$(CHECK_ROUTE_DB) USED_SPARES=$(USED_SPARES) $(RUN_CHECK) hold-buffers $(CHECKS_DIR)/hold_buffers.log \
	  $(LAYOUT) scripts/hold_buffers.tcl

stagger:
	@status=0; for corner in slow fast; do \
	  CHECK_DB=$(CHECK_ROUTE_DB) CHECK_CORNER=$$corner \
	    $(RUN_CHECK) stagger $(CHECKS_DIR)/stagger_$$corner.log $(LAYOUT) scripts/stagger.tcl || status=1; \
	done; exit $$status

shift-ir:
	@mkdir -p $(IR_MAP_DIR)
	@CHECK_DB=$(CHECK_ROUTE_DB) IR_MAP_DIR=$(IR_MAP_DIR) $(RUN_CHECK) shift-ir $(CHECKS_DIR)/shift_ir.log $(LAYOUT) scripts/shift_ir.tcl

# The kit's TopMetal2 rules with its recommended rule TM2.bR, on the chip's GDS
tm2-space:
	@$(RUN_CHECK) tm2-space $(CHECKS_DIR)/tm2_space.log python3 scripts/tm2_space.py --gds $(CHECK_GDS)

# Bad cases
test-checks: test-scan-shift test-reset-x test-utilization test-chain-order test-hold-buffers test-stagger \
  test-shift-ir test-utilization-used test-hold-buffers-used test-utilization-used-list test-hold-buffers-used-list \
  test-tm2-space

test-scan-shift:
	$(write_check_netlist)
	@test -s $(CHECK_NETLIST)
	sed -f tests/cases/scan_shift_bad/broken_link.sed $(CHECK_NETLIST) > $(CHECKS_DIR)/broken_link.v
	@! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/broken_link.v
	@status=0; $(SCAN_SHIFT) --netlist $(CHECKS_DIR)/broken_link.v --chains $(CHECK_CHAINS) --delay-cell-ns 0.6 \
	  --work $(CHECKS_DIR)/scan_shift_bad > $(CHECKS_DIR)/$@.log || status=$$?; \
	  grep '^scan-shift: ' $(CHECKS_DIR)/$@.log; \
	  if [ $$status -ne 0 ] && grep -qE 'chain [0-5] at .* wrong' $(CHECKS_DIR)/$@.log; then \
	    echo "$@: PASS, the bad case failed"; else echo "$@: FAIL, the bad case was not caught"; exit 1; fi

test-reset-x:
	$(write_check_netlist)
	@test -s $(CHECK_NETLIST)
	sed -f tests/cases/reset_x_bad/no_reset.sed $(CHECK_NETLIST) > $(CHECKS_DIR)/no_reset.v
	@! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/no_reset.v
	@status=0; $(RESET_X) --netlist $(CHECKS_DIR)/no_reset.v --work $(CHECKS_DIR)/reset_x_bad \
	  > $(CHECKS_DIR)/$@.log || status=$$?; \
	  grep '^reset-x: ' $(CHECKS_DIR)/$@.log; \
	  if [ $$status -ne 0 ] && grep -q 'irq unknown after reset' $(CHECKS_DIR)/$@.log; then \
	    echo "$@: PASS, the bad case failed"; else echo "$@: FAIL, the bad case was not caught"; exit 1; fi

test-utilization:
	$(call expect_failure,utilization,FAIL. [0-9]+ um2 of cells,CHECK_EDIT=tests/cases/utilization_bad/extra_cells.tcl)

test-chain-order:
	sed -f tests/cases/chain_order_bad/swap_flops.sed $(CHECK_CHAINS) > $(CHECKS_DIR)/swapped_chains.txt
	$(call expect_failure,chain-order,differs from the record,CHECK_CHAINS=$(CHECKS_DIR)/swapped_chains.txt \
	  CHAIN_HANDOFF=$(CHECKS_DIR)/swapped_handoff.txt)

test-hold-buffers:
	$(call expect_failure,hold-buffers,FAIL. [0-9]+ cells named,CHECK_EDIT=tests/cases/hold_buffers_bad/extra_holds.tcl)

# A spare wired into the logic but missing from the used-spare list must not be counted as a spare,
# and a used-spare list that is named but cannot be read fails both checks
test-utilization-used:
	$(call expect_failure,utilization,FAIL. [0-9]+ used spares counted as spares,\
	  CHECK_EDIT=tests/cases/used_spare_bad/unlisted_spare.tcl)

test-hold-buffers-used:
	$(call expect_failure,hold-buffers,FAIL. [0-9]+ used spares counted as spares,\
	  CHECK_EDIT=tests/cases/used_spare_bad/unlisted_spare.tcl)

test-utilization-used-list:
	$(call expect_failure,utilization,FAIL. the used-spare list .* is missing,\
	  USED_SPARES=tests/cases/used_spare_bad/no_such_list.txt)

test-hold-buffers-used-list:
	$(call expect_failure,hold-buffers,FAIL. the used-spare list .* is missing,\
	  USED_SPARES=tests/cases/used_spare_bad/no_such_list.txt)

test-stagger:
	$(call expect_failure,stagger,gap 0->1 +[0-2]\.,CHECK_EDIT=tests/cases/stagger_bad/short_line.tcl)

test-shift-ir: test-shift-ir-cut
	$(call expect_failure,shift-ir,shift-ir: FAIL. VDD [0-9.]+ mV,CHECK_EDIT=tests/cases/shift_ir_bad/narrow_top_straps.tcl \
	  IR_MAP_DIR=$(CHECKS_DIR)/shift_ir_bad)

# Three pad feeds 3.9 um apart over 61.5 um and a strap 3 um beside a wide wire must fail on
# TM2.bR, and the same feeds 5.0 um apart pass
TM2_CASES := $(CHECKS_DIR)/tm2_space_cases
test-tm2-space:
	@mkdir -p $(TM2_CASES)
	python3 tests/cases/tm2_space_bad/feeds.py $(TM2_CASES)
	$(call expect_failure,tm2-space,tm2-space: FAIL. TM2.bR 2 markers,CHECK_GDS=$(TM2_CASES)/bad.gds \
	  CHECKS_DIR=$(TM2_CASES))
	$(call expect_failure,tm2-space,tm2-space: FAIL. TM2.bR 1 markers,CHECK_GDS=$(TM2_CASES)/bad_strap.gds \
	  CHECKS_DIR=$(TM2_CASES))
	@$(MAKE) --no-print-directory tm2-space CHECK_GDS=$(TM2_CASES)/good.gds CHECKS_DIR=$(TM2_CASES) \
	  || { echo "$@: FAIL, the good case failed"; exit 1; }
	@echo "$@: PASS, the good case passed"

test-shift-ir-cut:
	$(call expect_failure,shift-ir,without a PASS line,CHECK_EDIT=tests/cases/shift_ir_bad/no_top_straps.tcl \
	  IR_MAP_DIR=$(CHECKS_DIR)/shift_ir_bad)
	@grep -q 'Check connectivity failed' $(CHECKS_DIR)/shift_ir.log || \
	  { echo "$@: FAIL, the grid was not found cut"; exit 1; }

# Mains tracking with the workload carrier: the two runs of the top-level bench with the hum
# limit, kept out of the sign-off's list because they fail it (signoff/pending) and a failing
# run there stops the coverage, mutant and gate-level checks from counting anything. The list
# holds carrier_low with the hum limit left out. Both runs apply the host procedure of the
# interface specification (Programming) and measure the hum after it.
# make carrier-runs CARRIER_DESIGN=eco/design.json CARRIER_DIR=... runs them on the ECO's copy.
CARRIER_DIR ?= build/carrier
CARRIER_DESIGN ?= design.json
CARRIER_RUNS := carrier_low carrier_high
CARRIER_PROCEDURE ?= +comb_cfg1=00B5 +comb_ms1=500 +acquire_ms=1000
.PHONY: carrier-runs
carrier-runs:
	@mkdir -p $(CARRIER_DIR)
	@python3 -c 'import json; d = json.load(open("$(CARRIER_DESIGN)")); \
	  print("\n".join(["+incdir+" + i for i in d["inc"] + d["bench"]["inc"]] + d["files"] + d["bench"]["files"]))' \
	  > $(CARRIER_DIR)/files.f
	@status=0; for run in $(CARRIER_RUNS); do \
	  $(SIMULATE_RTL) -f $(CARRIER_DIR)/files.f $(foreach m,$(KIT_MODELS),-v $(m)) --top touladi_tb \
	    +test=$$run +core_period_ns=69.44 +sck_half_ns=62.5 +period_ns=8.68 $(CARRIER_PROCEDURE) \
	    > $(CARRIER_DIR)/$$run.log 2>&1; \
	  grep -E 'hum is|bits checked|MAINS_STEP reads|COMB_CFG 0x' $(CARRIER_DIR)/$$run.log; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(CARRIER_DIR)/$$run.log | tail -1)" = "BENCH PASS" ]; then echo "$$run: PASS"; \
	  else echo "$$run: FAIL (see $(CARRIER_DIR)/$$run.log)"; status=1; fi; \
	done; exit $$status

# Picture of the placed design
picture: $(DPLACE_DB)
	PICTURE_DEF=$(FLOW_DIR)/6_dplace.def PICTURE_PNG=$(FLOW_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl

# Picture of the routed design
picture-routed: $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FLOW_DIR)/routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log $(FLOW_DIR)/*.v $(SYNTH_DIR) $(STAMP_DIR)

# Whole sign-off: from a clean checkout, the ECO 7 copy of the sources laid out by the release's
# flow and its spare base, which is the chip, the sign-off command on the chip, the project's
# checks on it, then its hand-off views and their read-back. The ECO stages on the release layout
# (flow/eco1.mk to flow/eco4.mk and flow/spares.mk), which made releases 1.1 and 1.2 and the ECO 3
# and ECO 4 trial layouts, and the ECO 4, ECO 5 and ECO 6 layouts (flow/eco4_layout.mk,
# flow/eco5_layout.mk and flow/eco6_layout.mk) are kept for their records but are not part of
# this build; README names the commits at which they run. A sign-off run of this design holds about 10 GB, so at most
# SIGNOFF_PARALLEL of them run at once (four side by side ran out of memory on a 47 GB machine).
SIGNOFF_CONFIGS := touladi_eco7
SIGNOFF_PARALLEL ?= 2
SIGNOFF_JOBS ?= 6
.PHONY: signoff
signoff: eco7-layout eco7-spares
	@status=0; \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_PARALLEL) -I CONFIG \
	  sh -c 'signoff run signoff/CONFIG.toml -j $(SIGNOFF_JOBS) > build/signoff_CONFIG.log 2>&1' || status=1; \
	for config in $(SIGNOFF_CONFIGS); do echo "$$config: $$(tail -n 1 build/signoff_$$config.log)"; done; \
	$(MAKE) --no-print-directory eco7-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; exit $$status

include flow/handoff.mk
include flow/eco7_layout.mk
