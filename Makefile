# STRUMA-DTF build
#
# Implementation, tile:  synth-tile floorplan-tile pdn-tile gplace-tile place-tile cts-tile route-tile eco-tile
#                        final-tile gds-tile views-tile
# Implementation, top:   synth-top floorplan-top pdn-top place-top cts-top route-top eco-top final-top gds-top
# Both levels:           place
# Clean:                 clean-tile clean-top
#
# Checks:                check-floorplan-tile check-floorplan-fault unit-engine unit-tile coverage
#                        bench-reload bench-engines
#
# Variables: THREADS (default 4), TILE_BUILD, TOP_BUILD, TILE_SDC, TOP_SDC.
# N_ENGINES is set in rtl/dtf_config.v, since a hardened tile takes no parameter override.

THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad

.PHONY: place clean-tile clean-top FORCE
.DELETE_ON_ERROR:

place: place-tile place-top

# Rewrite a stamp only when the hash of its inputs changes, so that a stage reruns when
# the content of its inputs changes and not merely their dates. $(1) adds settings.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo "$(1)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# One stage of the back end: $(1) level prefix (TILE or TOP), $(2) stage file, $(3) input, $(4) script
define backend_stage
$$($(1)_BUILD)/$(2).stamp: FORCE $$($(1)_BUILD)/$(3) $$($(1)_SDC) flow/$(4) $$($(1)_FLOW) $(5)
	$$(call stamp)
$$($(1)_BUILD)/$(2).odb: $$($(1)_BUILD)/$(2).stamp
	@echo "$(4:.tcl=): $$($(1)_BUILD)"
	@$$($(1)_ENV) $(6) $$(OPENROAD_RUN) flow/$(4) > $$($(1)_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/logs/$(2).log; exit 1; }
	@grep "^[3-6]_[a-z0-9_]*:\|^$(4:.tcl=):" $$($(1)_BUILD)/logs/$(2).log
endef

# Stream the final database to GDS with the cells' and macros' layouts
define gds_stage
$$($(1)_BUILD)/6_final.gds: $$($(1)_BUILD)/6_final.odb flow/gds.sh flow/gds_def.tcl flow/gds_merge.py $(2)
	@echo "gds: $$($(1)_BUILD)"
	@$$($(1)_ENV) flow/gds.sh > $$($(1)_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/logs/6_gds.log; exit 1; }
	@grep "^gds:" $$($(1)_BUILD)/logs/6_gds.log
endef

## Tile

TILE_BUILD ?= build/dtf_tile
TILE_SDC ?= constraints/dtf_tile_flow.sdc
TILE_RTL := $(addprefix rtl/,dtf_config.v dtf_tile.v dtf_tile_ctrl.v dtf_pair_former.v dtf_engine.v \
  dtf_seed.v dtf_iter_ring.v dtf_finish.v dtf_pair_rom.v dtf_recip_rom.v dtf_sec_rom.v \
  dtf_window.v dtf_keeper.v dtf_clock_gate.v)
TILE_ENV = LEVEL=dtf_tile BUILD=$(TILE_BUILD) THREADS=$(THREADS) \
  SDC=$(TILE_SDC) RTL_FILES="$(TILE_RTL)"
TILE_FLOW := flow/asap7.tcl flow/common.tcl flow/scan.tcl flow/dtf_tile.tcl

.PHONY: synth-tile floorplan-tile pdn-tile gplace-tile place-tile views-tile
synth-tile: $(TILE_BUILD)/1_synth.v
floorplan-tile: $(TILE_BUILD)/2_floorplan.odb
pdn-tile: $(TILE_BUILD)/2_pdn.odb
gplace-tile: $(TILE_BUILD)/3_1_gplace.odb
place-tile: $(TILE_BUILD)/3_place.odb
views-tile: $(TILE_BUILD)/dtf_tile.lef $(TILE_BUILD)/dtf_tile_SS.lib $(TILE_BUILD)/dtf_tile_TT.lib $(TILE_BUILD)/dtf_tile_FF.lib

$(TILE_BUILD)/1_synth.stamp: FORCE $(TILE_RTL) flow/synth.tcl flow/srst_fold.v $(TILE_FLOW)
	$(call stamp)
$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/1_synth.stamp
	@mkdir -p $(TILE_BUILD)/logs
	@echo "synth: $(TILE_BUILD)"
	@$(TILE_ENV) $(YOSYS) -c flow/synth.tcl > $(TILE_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/1_synth.log; exit 1; }
	@grep "Chip area for top" $(TILE_BUILD)/reports/synth_stat.txt

$(TILE_BUILD)/2_floorplan.stamp: FORCE $(TILE_BUILD)/1_synth.v $(TILE_SDC) flow/floorplan_tile.tcl $(TILE_FLOW)
	$(call stamp)
$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_floorplan.stamp
	@echo "floorplan: $(TILE_BUILD)"
	@$(TILE_ENV) $(OPENROAD_RUN) flow/floorplan_tile.tcl > $(TILE_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/2_floorplan.log; exit 1; }
	@grep "^floorplan:" $(TILE_BUILD)/logs/2_floorplan.log

$(TILE_BUILD)/2_pdn.stamp: FORCE $(TILE_BUILD)/2_floorplan.odb flow/pdn_tile.tcl $(TILE_FLOW)
	$(call stamp)
$(TILE_BUILD)/2_pdn.odb: $(TILE_BUILD)/2_pdn.stamp
	@echo "pdn: $(TILE_BUILD)"
	@$(TILE_ENV) $(OPENROAD_RUN) flow/pdn_tile.tcl > $(TILE_BUILD)/logs/2_pdn.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/2_pdn.log; exit 1; }
	@grep "^pdn:\|PSM-0040" $(TILE_BUILD)/logs/2_pdn.log

# Global placement alone, without timing weights: the quick stage that CI runs
$(TILE_BUILD)/3_1_gplace.stamp: FORCE $(TILE_BUILD)/2_pdn.odb $(TILE_SDC) flow/gplace.tcl $(TILE_FLOW)
	$(call stamp)
$(TILE_BUILD)/3_1_gplace.odb: $(TILE_BUILD)/3_1_gplace.stamp
	@echo "gplace: $(TILE_BUILD)"
	@$(TILE_ENV) $(OPENROAD_RUN) flow/gplace.tcl > $(TILE_BUILD)/logs/3_1_gplace.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/3_1_gplace.log; exit 1; }
	@grep "^gplace:" $(TILE_BUILD)/logs/3_1_gplace.log

$(TILE_BUILD)/3_3_detail.stamp: FORCE $(TILE_BUILD)/2_pdn.odb $(TILE_SDC) flow/place.tcl $(TILE_FLOW)
	$(call stamp)
$(TILE_BUILD)/3_3_detail.odb: $(TILE_BUILD)/3_3_detail.stamp
	@echo "place: $(TILE_BUILD)"
	@$(TILE_ENV) $(OPENROAD_RUN) flow/place.tcl > $(TILE_BUILD)/logs/3_3_detail.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/3_3_detail.log; exit 1; }
	@grep "^3_\|^place:" $(TILE_BUILD)/logs/3_3_detail.log

# Mirroring in a session of its own, so that it repeats
$(TILE_BUILD)/3_place.stamp: FORCE $(TILE_BUILD)/3_3_detail.odb $(TILE_SDC) flow/mirror.tcl $(TILE_FLOW)
	$(call stamp)
$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/3_place.stamp
	@echo "mirror: $(TILE_BUILD)"
	@$(TILE_ENV) $(OPENROAD_RUN) flow/mirror.tcl > $(TILE_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/3_place.log; exit 1; }
	@grep "^3_\|^place:" $(TILE_BUILD)/logs/3_place.log

# Clock tree, routing and fill, with hold repaired at the fast corner
# TILE_CTS_SCRIPT=cts.tcl builds the stock tree instead of the designed one
TILE_CTS_SCRIPT ?= cts_tile.tcl
$(eval $(call backend_stage,TILE,4_cts,3_place.odb,$(TILE_CTS_SCRIPT),,TIMING_CORNER="SS FF"))
$(eval $(call backend_stage,TILE,5_1_grt,4_cts.odb,grt.tcl,,TIMING_CORNER="SS FF"))
$(eval $(call backend_stage,TILE,5_route,5_1_grt.odb,route.tcl,,))
$(eval $(call backend_stage,TILE,5_eco,5_route.odb,eco.tcl,,TIMING_CORNER="SS FF"))
$(eval $(call backend_stage,TILE,6_final,5_eco.odb,final.tcl,,FINAL_SOURCE=5_eco.odb))
$(eval $(call gds_stage,TILE,))

.PHONY: cts-tile route-tile eco-tile final-tile gds-tile
cts-tile: $(TILE_BUILD)/4_cts.odb
route-tile: $(TILE_BUILD)/5_route.odb
eco-tile: $(TILE_BUILD)/5_eco.odb
final-tile: $(TILE_BUILD)/6_final.odb
gds-tile: $(TILE_BUILD)/6_final.gds

# The top reads the tile's abstract and SS timing view from its latest database
TILE_VIEW_SOURCE ?= $(TILE_BUILD)/6_final.odb
$(TILE_BUILD)/views.stamp: FORCE $(TILE_VIEW_SOURCE) constraints/dtf_tile_view.sdc flow/views.tcl $(TILE_FLOW)
	$(call stamp,$(TILE_VIEW_SOURCE))
# One session a corner, since a session with several corners gives every view the slow delays
TILE_VIEW_SDC ?= constraints/dtf_tile_view.sdc
$(TILE_BUILD)/dtf_tile.lef $(TILE_BUILD)/dtf_tile_SS.lib $(TILE_BUILD)/dtf_tile_TT.lib $(TILE_BUILD)/dtf_tile_FF.lib &: $(TILE_BUILD)/views.stamp
	@echo "views: $(TILE_BUILD)"
	@for corner in SS TT FF; do \
	  $(TILE_ENV) SDC=$(TILE_VIEW_SDC) TIMING_CORNER=$$corner VIEW_SOURCE=$(TILE_VIEW_SOURCE) $(OPENROAD_RUN) flow/views.tcl \
	    > $(TILE_BUILD)/logs/views_$$corner.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/views_$$corner.log; exit 1; }; \
	  grep "^views:" $(TILE_BUILD)/logs/views_$$corner.log; \
	done

clean-tile:
	rm -rf $(TILE_BUILD)

## Top

TOP_BUILD ?= build/dtf_top
TOP_SDC ?= constraints/dtf_top_flow.sdc
TOP_RTL := $(addprefix rtl/,dtf_config.v dtf_top.v dtf_track_in.v dtf_dispatch.v dtf_spine_stage.v dtf_merge.v \
  dtf_keeper.v dtf_result_out.v dtf_cfg_port.v dtf_cfg_sync.v dtf_sram_256x64.v dtf_sram_128x64.v \
  dtf_clock_gate.v dtf_sync2.v dtf_reset_sync.v)
TOP_ENV = LEVEL=dtf_top BUILD=$(TOP_BUILD) THREADS=$(THREADS) \
  SDC=$(TOP_SDC) RTL_FILES="$(TOP_RTL)" BLOCK_VIEWS=$(TILE_BUILD)
TOP_FLOW := flow/asap7.tcl flow/common.tcl flow/scan.tcl flow/dtf_top.tcl
TILE_VIEWS := $(TILE_BUILD)/dtf_tile.lef $(TILE_BUILD)/dtf_tile_SS.lib $(TILE_BUILD)/dtf_tile_TT.lib $(TILE_BUILD)/dtf_tile_FF.lib

.PHONY: synth-top floorplan-top pdn-top place-top
synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
pdn-top: $(TOP_BUILD)/2_pdn.odb
place-top: $(TOP_BUILD)/3_place.odb

# The tile is a hardened block here, read from its own timing view
$(TOP_BUILD)/1_synth.stamp: FORCE $(TOP_RTL) $(TILE_BUILD)/dtf_tile_SS.lib flow/synth.tcl flow/srst_fold.v $(TOP_FLOW)
	$(call stamp)
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	@mkdir -p $(TOP_BUILD)/logs
	@echo "synth: $(TOP_BUILD)"
	@$(TOP_ENV) $(YOSYS) -c flow/synth.tcl > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	@grep "Chip area for top" $(TOP_BUILD)/reports/synth_stat.txt

$(TOP_BUILD)/2_floorplan.stamp: FORCE $(TOP_BUILD)/1_synth.v $(TILE_VIEWS) $(TOP_SDC) flow/floorplan_top.tcl $(TOP_FLOW)
	$(call stamp)
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	@echo "floorplan: $(TOP_BUILD)"
	@$(TOP_ENV) $(OPENROAD_RUN) flow/floorplan_top.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/2_floorplan.log; exit 1; }
	@grep "^floorplan:" $(TOP_BUILD)/logs/2_floorplan.log

$(TOP_BUILD)/2_pdn.stamp: FORCE $(TOP_BUILD)/2_floorplan.odb flow/pdn_top.tcl $(TOP_FLOW)
	$(call stamp)
$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_pdn.stamp
	@echo "pdn: $(TOP_BUILD)"
	@$(TOP_ENV) $(OPENROAD_RUN) flow/pdn_top.tcl > $(TOP_BUILD)/logs/2_pdn.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/2_pdn.log; exit 1; }
	@grep "^pdn:\|PSM-0040" $(TOP_BUILD)/logs/2_pdn.log

$(TOP_BUILD)/3_3_detail.stamp: FORCE $(TOP_BUILD)/2_pdn.odb $(TILE_VIEWS) $(TOP_SDC) flow/place.tcl $(TOP_FLOW)
	$(call stamp)
$(TOP_BUILD)/3_3_detail.odb: $(TOP_BUILD)/3_3_detail.stamp
	@echo "place: $(TOP_BUILD)"
	@$(TOP_ENV) $(OPENROAD_RUN) flow/place.tcl > $(TOP_BUILD)/logs/3_3_detail.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/3_3_detail.log; exit 1; }
	@grep "^3_\|^place:" $(TOP_BUILD)/logs/3_3_detail.log

# Mirroring in a session of its own, so that it repeats
$(TOP_BUILD)/3_place.stamp: FORCE $(TOP_BUILD)/3_3_detail.odb $(TILE_VIEWS) $(TOP_SDC) flow/mirror.tcl $(TOP_FLOW)
	$(call stamp)
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.stamp
	@echo "mirror: $(TOP_BUILD)"
	@$(TOP_ENV) $(OPENROAD_RUN) flow/mirror.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/3_place.log; exit 1; }
	@grep "^3_\|^place:" $(TOP_BUILD)/logs/3_place.log

# Clock tree, routing and fill, with hold repaired at the fast corner
# TOP_CTS_SCRIPT=cts.tcl builds the stock tree, cts_trunk.tcl the trunk of run r12 with the
# tree builder's subtrees below it, instead of the designed tree
TOP_CTS_SCRIPT ?= cts_top.tcl
$(eval $(call backend_stage,TOP,4_cts,3_place.odb,$(TOP_CTS_SCRIPT),$(TILE_VIEWS),TIMING_CORNER="SS FF"))
$(eval $(call backend_stage,TOP,5_1_grt,4_cts.odb,grt.tcl,$(TILE_VIEWS),TIMING_CORNER="SS FF"))
$(eval $(call backend_stage,TOP,5_route,5_1_grt.odb,route.tcl,$(TILE_VIEWS),))
$(eval $(call backend_stage,TOP,5_eco,5_route.odb,eco.tcl,$(TILE_VIEWS),TIMING_CORNER="SS FF"))
$(eval $(call backend_stage,TOP,6_final,5_eco.odb,final.tcl,$(TILE_VIEWS),FINAL_SOURCE=5_eco.odb))
$(eval $(call gds_stage,TOP,$(TILE_BUILD)/6_final.gds $(TILE_BUILD)/dtf_tile.lef))

.PHONY: cts-top route-top eco-top final-top gds-top
cts-top: $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/5_route.odb
eco-top: $(TOP_BUILD)/5_eco.odb
final-top: $(TOP_BUILD)/6_final.odb
gds-top: $(TOP_BUILD)/6_final.gds

clean-top:
	rm -rf $(TOP_BUILD)

## Checks

TILE_CHECK_ODB ?= $(TILE_BUILD)/3_place.odb
# 0 for a database from before the chains are stitched (the floorplan)
TILE_CHECK_STITCHED ?= 1

.PHONY: check-floorplan-tile check-floorplan-fault unit-engine unit-tile
check-floorplan-tile: $(TILE_CHECK_ODB)
	LEVEL=dtf_tile PLACED_ODB=$(TILE_CHECK_ODB) CHAINS_STITCHED=$(TILE_CHECK_STITCHED) $(OPENROAD) -no_init -exit -threads 1 scripts/check_floorplan.tcl

# The same check must fail on a tile with one pin moved to the wrong edge
check-floorplan-fault: $(TILE_CHECK_ODB)
	@mkdir -p $(TILE_BUILD)/faults
	PLACED_ODB=$(TILE_CHECK_ODB) FAULT_ODB=$(TILE_BUILD)/faults/moved_pin.odb $(OPENROAD) -no_init -exit tests/faults/floorplan_moved_pin.tcl
	! LEVEL=dtf_tile PLACED_ODB=$(TILE_BUILD)/faults/moved_pin.odb CHECK_WORK=$(TILE_BUILD)/faults/check CHAINS_STITCHED=$(TILE_CHECK_STITCHED) \
	  $(OPENROAD) -no_init -exit -threads 1 scripts/check_floorplan.tcl > $(TILE_BUILD)/faults/moved_pin.log 2>&1
	grep '^FAIL pins' $(TILE_BUILD)/faults/moved_pin.log

# Line and branch coverage of the RTL over the testbench's runs
COVERAGE_BUILD ?= build/coverage
COVERAGE_DESIGN ?= design.json

.PHONY: coverage
coverage:
	python3 scripts/coverage.py --design $(COVERAGE_DESIGN) --out $(COVERAGE_BUILD) --jobs $(THREADS)

# Testbench runs beside the sign-off list: the reload sweep, and every run with dtf_top at
# N_ENGINES = 3 and 2, built from a copy of the testbench that sets the parameter
BENCH_BUILD ?= build/bench

.PHONY: bench-reload bench-engines
bench-reload:
	python3 tests/bench/run_bench.py --out $(BENCH_BUILD)/reload --jobs $(THREADS) "test=reload_sweep +error_limit=5000"

bench-engines:
	@status=0; \
	for engines in 3 2; do \
	  python3 tests/bench/run_bench.py --out $(BENCH_BUILD)/engines_$$engines --engines $$engines --jobs $(THREADS) \
	    --signoff-runs test=engines || status=1; \
	done; \
	exit $$status

unit-engine:
	tests/unit/run_engine.sh

unit-tile:
	tests/unit/tile_run.sh

## Measurement scripts

TILE_SYNTH ?= $(TILE_BUILD)/1_synth.v
TOP_SYNTH ?= $(TOP_BUILD)/1_synth.v
SCRIPT_BUILD ?= build/scripts

.PHONY: check-fourstate check-synth check-bad
check-fourstate:
	tests/fourstate/run_fourstate.sh $(SCRIPT_BUILD)/fourstate

# Gated-flop and SLVT shares of the synthesized netlists
check-synth: $(TILE_SYNTH) $(TOP_SYNTH)
	LEVEL=dtf_tile NETLIST=$(TILE_SYNTH) $(OPENROAD) -no_init -no_splash -exit scripts/gated_share.tcl
	LEVEL=dtf_top NETLIST=$(TOP_SYNTH) TILE_NETLIST=$(TILE_SYNTH) $(OPENROAD) -no_init -no_splash -exit scripts/gated_share.tcl
	python3 scripts/slvt_share.py $(TOP_SYNTH) --tile $(TILE_SYNTH)

# Each measurement script must fail on its bad input
check-bad:
	python3 scripts/gen_check_cases.py
	! LEVEL=dtf_tile NETLIST=tests/cases/check_gated_tile.v $(OPENROAD) -no_init -no_splash -exit scripts/gated_share.tcl
	! python3 scripts/slvt_share.py tests/cases/check_slvt_tile.v
	! LEVEL=dtf_tile NETLIST=tests/cases/check_timing_tile.v NO_PARASITICS=1 CORNER=SS sta -no_init -no_splash -exit scripts/clock_tree.tcl
	! LEVEL=dtf_tile NETLIST=tests/cases/check_timing_tile.v NO_PARASITICS=1 CORNER=SS sta -no_init -no_splash -exit scripts/flat_timing.tcl
	mkdir -p $(SCRIPT_BUILD)/fourstate_bad
	sed 's/\.rst_in_n *(rst_trig_n)/.rst_in_n  (1'"'"'b1)/' rtl/dtf_top.v > $(SCRIPT_BUILD)/fourstate_bad/dtf_top.v
	! cmp -s rtl/dtf_top.v $(SCRIPT_BUILD)/fourstate_bad/dtf_top.v
	! tests/fourstate/run_fourstate.sh $(SCRIPT_BUILD)/fourstate_bad $(SCRIPT_BUILD)/fourstate_bad/dtf_top.v \
	  $(filter-out rtl/dtf_top.v,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
	! python3 scripts/coverage.py --out $(SCRIPT_BUILD)/coverage_bad --jobs $(THREADS) --runs +test=quarter \
	  > $(SCRIPT_BUILD)/coverage_bad.log 2>&1
	grep '^coverage: FAIL, lines' $(SCRIPT_BUILD)/coverage_bad.log

## Measurements on the final netlists, and the whole sign-off

include mk/measure.mk
include mk/handoff.mk
include mk/pictures.mk

# Rebuild both levels to GDS, run the sign-off command on each, then the own measurements.
# Every step runs even when an earlier one misses, and the target fails if any did. Each
# level's sign-off and the measurements write their exit code to a file of their own, so
# that under make -j 3 the tile's sign-off runs while the top is laid out, and the
# measurements run beside the top's sign-off. SIGNOFF_JOBS sets the command's -j.
SIGNOFF_BUILD ?= build/signoff
SIGNOFF_JOBS ?= $(THREADS)
.PHONY: signoff signoff-tile-rc signoff-top-rc signoff-measure-rc
signoff-tile-rc: gds-tile views-tile
	@mkdir -p $(SIGNOFF_BUILD)
	@signoff run signoff/dtf_tile.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/dtf_tile; \
	  echo $$? > $(SIGNOFF_BUILD)/dtf_tile.rc
signoff-top-rc: gds-top signoff-tile-rc
	@mkdir -p $(SIGNOFF_BUILD)
	@signoff run signoff/dtf_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/dtf_top; \
	  echo $$? > $(SIGNOFF_BUILD)/dtf_top.rc
signoff-measure-rc: gds-top views-tile
	@mkdir -p $(SIGNOFF_BUILD)
	@$(MAKE) measure; echo $$? > $(SIGNOFF_BUILD)/measure.rc
signoff: signoff-tile-rc signoff-top-rc signoff-measure-rc
	@scripts/run_fingerprint.sh $(THREADS) $(TILE_BUILD) $(TOP_BUILD) > $(SIGNOFF_BUILD)/fingerprint.txt; \
	  echo $$? > $(SIGNOFF_BUILD)/fingerprint.rc; head -4 $(SIGNOFF_BUILD)/fingerprint.txt
	@status=0; \
	for step in dtf_tile dtf_top measure fingerprint; do \
	  rc=$$(cat $(SIGNOFF_BUILD)/$$step.rc 2>/dev/null || echo missing); \
	  echo "signoff: $$step exit code $$rc"; [ "$$rc" = 0 ] || status=1; \
	done; \
	exit $$status

# Machine, tools and the hash of every stage's output, to compare two builds
.PHONY: fingerprint
fingerprint:
	@scripts/run_fingerprint.sh $(THREADS) $(TILE_BUILD) $(TOP_BUILD)
