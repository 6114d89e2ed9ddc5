# Magdalena-CDM physical flow: cdm_tile, then cdm_top, through placement

SHELL := /bin/bash
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

# Thread count of OpenROAD, by level where <level>_THREADS is set. Results
# repeat exactly only at the same count, so each level's count is fixed.
THREADS := 6
level_threads = $(or $($(1)_THREADS),$(THREADS))
YOSYS := yosys
OPENROAD := openroad -no_init -exit -threads $(THREADS)

export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# save_image runs without a display
export QT_QPA_PLATFORM := offscreen

include flow/cdm_tile.mk
include flow/cdm_top.mk
include flow/checks.mk
include mk/own_checks.mk

# Kit macros: the LEF from the platform where it has one, else from the
# kit's SRAM folder. Liberty always comes from the kit's SRAM folder: the
# platform's copy of the 64x64 views gives DOUT a max_capacitance of
# 6.4e-14 pF, which stops repair_design (RSZ-0169), where the kit has 0.064.
macro_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef $(SRAM_DIR)/lef/$(1).lef))
macro_lib = $(firstword $(wildcard $(SRAM_DIR)/lib/$(1)_$(2)_*.lib))
macro_gds = $(firstword $(wildcard $(SRAM_DIR)/gds/$(1).gds))

# The top reads the placed tile through its abstract and timing views.
TILE_VIEWS := build/cdm_tile/views
cdm_tile_VIEW_LEFS =
cdm_top_VIEW_LEFS = $(TILE_VIEWS)/cdm_tile.lef
cdm_tile_VIEW_LIBS =
cdm_top_VIEW_LIBS = $(TILE_VIEWS)/cdm_tile_slow.lib $(TILE_VIEWS)/cdm_tile_typ.lib $(TILE_VIEWS)/cdm_tile_fast.lib
cdm_tile_VIEW_GDS =
cdm_top_VIEW_GDS = build/cdm_tile/final.gds

cdm_tile_PLACE_INPUT = 5_slice.odb
cdm_top_PLACE_INPUT = 5_sram.odb
# The final stage reads the routed ECO's database (flow/eco.tcl): the
# tile's first round, and the top's second round (see flow/cdm_top.mk).
cdm_tile_FINAL_INPUT = 12_eco.odb
cdm_top_FINAL_INPUT = 13_eco.odb

# The hand-off rules expand the kit macros' and the tile's Liberty when they
# are read, so they come after both are defined.
include flow/handoff.mk

# Environment of every stage of level $(1)
level_env = DESIGN=$(1) OUT=build/$(1) THREADS=$(call level_threads,$(1)) SDC="$($(1)_SDC)" \
	RTL_FILES="$($(1)_RTL)" KEEP_MODULES="$($(1)_KEEP_MODULES)" BLACKBOX="$($(1)_BLACKBOX)" \
	MACRO_LEFS="$(foreach m,$($(1)_MACROS),$(call macro_lef,$(m))) $($(1)_VIEW_LEFS)" \
	MACRO_LIBS="$(foreach m,$($(1)_MACROS),$(call macro_lib,$(m),slow))" \
	LIBS_slow="$(foreach m,$($(1)_MACROS),$(call macro_lib,$(m),slow)) $(filter %_slow.lib,$($(1)_VIEW_LIBS))" \
	LIBS_typ="$(foreach m,$($(1)_MACROS),$(call macro_lib,$(m),typ)) $(filter %_typ.lib,$($(1)_VIEW_LIBS))" \
	LIBS_fast="$(foreach m,$($(1)_MACROS),$(call macro_lib,$(m),fast)) $(filter %_fast.lib,$($(1)_VIEW_LIBS))" \
	SCAN_CHAINS="$($(1)_SCAN_CHAINS)" UTILIZATION="$($(1)_UTILIZATION)" PLACE_GROWTH="$($(1)_PLACE_GROWTH)" \
	ASPECT="$($(1)_ASPECT)" CORE_MARGIN="$($(1)_CORE_MARGIN)" TILE_CHANNEL="$($(1)_TILE_CHANNEL)" \
	MACRO_SPACING="$($(1)_MACRO_SPACING)" MACRO_HALO="$($(1)_MACRO_HALO)" ROW_GAP="$($(1)_ROW_GAP)" CHANNEL_1="$($(1)_CHANNEL_1)" MIN_CHANNEL="$($(1)_MIN_CHANNEL)" \
	SIGNAL_LAYERS="$($(1)_SIGNAL_LAYERS)" PLACE_DENSITY="$($(1)_PLACE_DENSITY)" SCAN_INPUT_CELL="$($(1)_SCAN_INPUT_CELL)" TIE_FANOUT="$($(1)_TIE_FANOUT)" \
	CTS_DIAMETER="$($(1)_CTS_DIAMETER)" CTS_DISTANCE="$($(1)_CTS_DISTANCE)" \
	SETUP_MARGIN="$($(1)_SETUP_MARGIN)" HOLD_MARGIN="$($(1)_HOLD_MARGIN)" REPAIR_UTILIZATION="$($(1)_REPAIR_UTILIZATION)" CLOCK_LAYERS="$($(1)_CLOCK_LAYERS)" TILE_CLOCK_LATENCY="$($(1)_TILE_CLOCK_LATENCY)" \
	GRT_ADJUSTMENTS="$($(1)_GRT_ADJUSTMENTS)" GRT_ALLOW_CONGESTION="$($(1)_GRT_ALLOW_CONGESTION)" DRT_ITERATIONS="$($(1)_DRT_ITERATIONS)" ANTENNA_PASS="$($(1)_ANTENNA_PASS)" MAX_TRANSITION="$($(1)_MAX_TRANSITION)" FINAL_INPUT="$($(1)_FINAL_INPUT)" FILL_LAYERS="$($(1)_FILL_LAYERS)" CLOCK_SLEW_SLOW="$($(1)_CLOCK_SLEW_SLOW)" ECO_REPAIR_DESIGN="$($(1)_ECO_REPAIR_DESIGN)" \
	CLOCK_MAX_WIRE="$($(1)_CLOCK_MAX_WIRE)" BALANCE_GATES="$($(1)_BALANCE_GATES)" REPAIR_FUNCTIONAL_SETUP="$($(1)_REPAIR_FUNCTIONAL_SETUP)" LAYER_CAP="$($(1)_LAYER_CAP)" GATE_SPAN="$($(1)_GATE_SPAN)" SYNTH_ARGS="$($(1)_SYNTH_ARGS)" \
	MACRO_GDS="$(foreach m,$($(1)_MACROS),$(call macro_gds,$(m))) $($(1)_VIEW_GDS)" \
	ANTENNA_BOUND="$(if $($(1)_BOUND_antenna),$(call bound_seconds,$(1),antenna))"

# The settings of each stage go into a stamp file that changes only when
# they do, so that a changed setting reruns only the stages that read it.
stamp = $(shell mkdir -p build/$(1) && printf '%s\n' '$(strip $(3))' > build/$(1)/.$(2).new && \
	{ cmp -s build/$(1)/.$(2).new build/$(1)/$(2).settings || mv build/$(1)/.$(2).new build/$(1)/$(2).settings; })
$(foreach level,cdm_tile cdm_top, \
	$(call stamp,$(level),synth,$($(level)_RTL) $($(level)_KEEP_MODULES) $($(level)_BLACKBOX) $($(level)_MACROS) $($(level)_SYNTH_ARGS)) \
	$(call stamp,$(level),floorplan,$($(level)_UTILIZATION) $($(level)_PLACE_GROWTH) $($(level)_ASPECT) \
		$($(level)_CORE_MARGIN) $($(level)_TILE_CHANNEL) $($(level)_MACRO_SPACING) $($(level)_MACRO_HALO) $($(level)_ROW_GAP) $($(level)_CHANNEL_1) $($(level)_MIN_CHANNEL)) \
	$(call stamp,$(level),scan,$($(level)_SCAN_CHAINS)) \
	$(call stamp,$(level),place,$($(level)_SIGNAL_LAYERS) $($(level)_PLACE_DENSITY) $($(level)_SCAN_INPUT_CELL) $($(level)_TIE_FANOUT)) \
	$(call stamp,$(level),route,$($(level)_DRT_ITERATIONS) $($(level)_ANTENNA_PASS)) \
	$(call stamp,$(level),eco,$($(level)_CLOCK_SLEW_SLOW) $($(level)_ECO_REPAIR_DESIGN)) \
	$(call stamp,$(level),eco2,$($(level)_ECO2_HOLD_MARGIN) $($(level)_PORT_SKEW_TARGET) $($(level)_PORT_SKEW_REACH) $($(level)_CLOCK_SKEW_TARGET) $($(level)_CLOCK_SKEW_REACH) $($(level)_SRAM_CLOCK_FLOOR)) \
	$(call stamp,$(level),final,$($(level)_FILL_LAYERS)) \
	$(call stamp,$(level),cts,$($(level)_CTS_DIAMETER) $($(level)_CTS_DISTANCE) $($(level)_SETUP_MARGIN) $($(level)_HOLD_MARGIN) $($(level)_REPAIR_UTILIZATION) $($(level)_CLOCK_LAYERS) $($(level)_TILE_CLOCK_LATENCY) $($(level)_GRT_ADJUSTMENTS) $($(level)_GRT_ALLOW_CONGESTION) $($(level)_MAX_TRANSITION) $($(level)_CLOCK_MAX_WIRE) $($(level)_BALANCE_GATES) $($(level)_REPAIR_FUNCTIONAL_SETUP) $($(level)_LAYER_CAP) $($(level)_GATE_SPAN)))

# Each stage appends its wall time and peak memory to logs/times.txt.
stage_time = /usr/bin/time -a -o build/$(2)/logs/times.txt -f "$(1) %e s %M kB"

# A stage with a time bound (<level>_BOUND_<stage>, in seconds, see
# flow/cdm_tile.mk) is stopped there and fails, so that a stalled router
# is told apart from a slow one. TIME_BOUND_SCALE stretches every bound
# on a slower machine.
TIME_BOUND_SCALE ?= 1
bound_seconds = $(shell awk 'BEGIN { bound = $($(1)_BOUND_$(2)) * $(TIME_BOUND_SCALE); printf "%d", bound < 1 ? 1 : bound }')
stage_bound = $(if $($(1)_BOUND_$(2)),timeout -k 60 $(call bound_seconds,$(1),$(2)))
stage_bound_failed = { status=$$?; [ $$status -ne 124 ] || echo "stage $(2) of $(1) FAILED: stopped at its time bound of $(call bound_seconds,$(1),$(2)) s"; exit $$status; }
run_openroad = mkdir -p build/$(3)/logs && $(call level_env,$(3)) $(4) $(call stage_time,$(2),$(3)) $(call stage_bound,$(3),$(2)) \
	openroad -no_init -exit -threads $(call level_threads,$(3)) -log build/$(3)/logs/$(2).log $(1) \
	$(if $($(3)_BOUND_$(2)),|| $(call stage_bound_failed,$(3),$(2)))

# The check-flow-, check-floorplan- and early- targets are pattern rules
# and must stay off the phony list, which make would not search rules for.
.PHONY: all signoff ci-flow check-floorplan \
	synth-tile scan-tile floorplan-tile pdn-tile slice-tile place-tile cts-tile route-tile eco-tile final-tile views-tile \
	synth-top scan-top floorplan-top pdn-top place-top cts-top route-top eco-top route-eco-top final-top views-top \
	clean-tile clean-top

all: final-top views-tile views-top

# Both levels to GDS, then the sign-off command on each level and the
# project's own scripts. Every step runs, and the target fails at the end
# if any of them failed.
SIGNOFF_STEPS = \
	"signoff run signoff/cdm_tile.toml -j 8" \
	"signoff run signoff/cdm_top.toml -j 8" \
	"$(MAKE) check-layout-tile" \
	"$(MAKE) check-layout-top" \
	"$(MAKE) scan-shift-tile SCAN_TILE_DATABASE=build/cdm_tile/final.odb" \
	"$(MAKE) scan-shift-top SCAN_TOP_DATABASE=build/cdm_top/final.odb" \
	"$(MAKE) four-state-tile" \
	"$(MAKE) four-state-top" \
	"$(MAKE) flat-timing" \
	"$(MAKE) clock-tree" \
	"$(MAKE) ir-sum" \
	"$(MAKE) check-liberty"

signoff: final-top views-tile views-top handoff
	@failed=0; for step in $(SIGNOFF_STEPS); do \
		echo "signoff step: $$step"; start=$$(date +%s); \
		if ! $$step; then echo "signoff step FAILED: $$step"; failed=$$((failed + 1)); fi; \
		echo "signoff step time: $$(( $$(date +%s) - start )) s: $$step"; \
	done; \
	echo "make signoff: $$failed steps failed"; \
	[ $$failed -eq 0 ]

# cdm_tile
synth-tile: build/cdm_tile/synth.v
scan-tile: build/cdm_tile/2_scan.odb
floorplan-tile: build/cdm_tile/3_floorplan.odb
pdn-tile: build/cdm_tile/4_pdn.odb
slice-tile: build/cdm_tile/5_slice.odb
place-tile: build/cdm_tile/8_placed.odb
cts-tile: build/cdm_tile/9_cts.odb
route-tile: build/cdm_tile/11_route.odb
eco-tile: build/cdm_tile/12_eco.odb
final-tile: build/cdm_tile/final.odb
views-tile: $(cdm_top_VIEW_LEFS) $(cdm_top_VIEW_LIBS)

# cdm_top
synth-top: build/cdm_top/synth.v
scan-top: build/cdm_top/2_scan.odb
floorplan-top: build/cdm_top/3_floorplan.odb
pdn-top: build/cdm_top/4_pdn.odb
place-top: build/cdm_top/8_placed.odb
cts-top: build/cdm_top/9_cts.odb
route-top: build/cdm_top/11_route.odb
eco-top: build/cdm_top/13_eco.odb
route-eco-top: build/cdm_top/12_route_eco.odb
final-top: build/cdm_top/final.odb

# checks
ci-flow: check-flow-tile check-floorplan-tile
check-floorplan: check-floorplan-tile check-floorplan-top

# The functional constraints are checked as the flow reads them (test
# controls free) and as sign-off reads them, and the shift ones as well.
check-flow-%: build/cdm_$$*/8_placed.odb scripts/check_flow.tcl
	$(call run_openroad,scripts/check_flow.tcl,check_flow_free,cdm_$*,CHECK_SDC=constraints/cdm_$*_func.sdc CHECK_FREE=1)
	$(call run_openroad,scripts/check_flow.tcl,check_flow_func,cdm_$*,CHECK_SDC=constraints/cdm_$*_func.sdc CHECK_FREE=0)
	$(call run_openroad,scripts/check_flow.tcl,check_flow_shift,cdm_$*,CHECK_SDC=constraints/cdm_$*_shift.sdc CHECK_FREE=0)

# FLOORPLAN_SETTINGS replaces the level's settings file, for example with a
# deliberately wrong one from tests/cases.
check-floorplan-%: build/cdm_$$*/8_placed.odb scripts/check_floorplan.tcl flow/port_tile.tcl
	$(eval level := cdm_$*)
	mkdir -p build/$(level)/logs
	$(call level_env,$(level)) SETTINGS=$(or $(FLOORPLAN_SETTINGS),flow/$(level).mk) \
		$(OPENROAD) -log build/$(level)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The same check on the routed level, after clock tree, repair and fill.
check-layout-%: build/cdm_$$*/final.odb scripts/check_floorplan.tcl flow/port_tile.tcl
	$(eval level := cdm_$*)
	mkdir -p build/$(level)/logs
	$(call level_env,$(level)) SETTINGS=flow/$(level).mk CHECK_DB=build/$(level)/final.odb \
		$(OPENROAD) -log build/$(level)/logs/check_layout.log scripts/check_floorplan.tcl

early-%: build/cdm_$$*/8_placed.odb
	signoff run signoff/cdm_$*.toml --early $<

# stages
build/%/synth.v: $$($$*_RTL) flow/synth.tcl build/%/synth.settings
	mkdir -p build/$*/logs
	$(call level_env,$*) SYNTH_PERIOD_PS=7353 $(call stage_time,1_synth,$*) $(YOSYS) -q -l build/$*/logs/1_synth.log -c flow/synth.tcl

build/%/2_scan.odb: build/%/synth.v flow/scan.tcl flow/platform.tcl $$($$*_VIEW_LEFS) $$($$*_VIEW_LIBS)
	$(call run_openroad,flow/scan.tcl,2_scan,$*)

build/%/3_floorplan.odb: build/%/2_scan.odb flow/floorplan_$$(subst cdm_,,$$*).tcl flow/pins_$$(subst cdm_,,$$*).tcl $$(if $$(filter cdm_top,$$*),flow/port_tile.tcl) flow/platform.tcl build/%/floorplan.settings $$($$*_SDC)
	$(call run_openroad,flow/floorplan_$(subst cdm_,,$*).tcl,3_floorplan,$*)

build/%/4_pdn.odb: build/%/3_floorplan.odb flow/pdn_$$(subst cdm_,,$$*).tcl
	$(call run_openroad,flow/pdn_$(subst cdm_,,$*).tcl,4_pdn,$*)

build/cdm_tile/5_slice.odb: build/cdm_tile/4_pdn.odb flow/slice.tcl
	$(call run_openroad,flow/slice.tcl,5_slice,cdm_tile)

build/cdm_top/5_sram.odb: build/cdm_top/4_pdn.odb flow/sram_registers.tcl build/cdm_top/floorplan.settings
	$(call run_openroad,flow/sram_registers.tcl,5_sram,cdm_top)

build/%/6_global.odb: build/%/$$($$*_PLACE_INPUT) flow/global_place.tcl flow/pins_$$(subst cdm_,,$$*).tcl $$(if $$(filter cdm_top,$$*),flow/port_tile.tcl) flow/platform.tcl build/%/place.settings $$($$*_SDC)
	$(call run_openroad,flow/global_place.tcl,6_global,$*)

build/%/7_stitched.odb: build/%/6_global.odb flow/scan_stitch.tcl build/%/scan.settings
	$(call run_openroad,flow/scan_stitch.tcl,7_stitched,$*)

build/%/8_placed.odb: build/%/7_stitched.odb flow/detail_place.tcl flow/platform.tcl build/%/place.settings $$($$*_SDC)
	$(call run_openroad,flow/detail_place.tcl,8_placed,$*)

build/%/9_cts.odb: build/%/8_placed.odb flow/cts.tcl flow/rc.tcl flow/platform.tcl build/%/cts.settings $$($$*_SDC)
	$(call run_openroad,flow/cts.tcl,9_cts,$*)

build/%/10_groute.odb: build/%/9_cts.odb flow/global_route.tcl flow/sram_routing.tcl flow/rc.tcl flow/platform.tcl build/%/cts.settings $$($$*_SDC)
	$(call run_openroad,flow/global_route.tcl,10_groute,$*)

build/%/11_route.odb: build/%/10_groute.odb flow/detail_route.tcl flow/sram_routing.tcl build/%/route.settings
	$(call run_openroad,flow/detail_route.tcl,11_route,$*)

# The routed ECO repairs on the routed wires, which are extracted in a
# session of their own first, one file a corner.
build/%/11_route.spef: build/%/11_route.odb flow/extract.tcl flow/spef_corner.tcl flow/platform.tcl
	$(call run_openroad,flow/extract.tcl,11_extract,$*)

build/%/12_eco.odb: build/%/11_route.odb build/%/11_route.spef flow/eco.tcl flow/detail_route.tcl flow/sram_routing.tcl flow/rc.tcl flow/platform.tcl build/%/cts.settings build/%/route.settings build/%/eco.settings $$($$*_SDC)
	$(call run_openroad,flow/eco.tcl,12_eco,$*)

# A second round of the routed ECO, on the first round's extracted wires,
# with its own hold margin (<level>_ECO2_HOLD_MARGIN), the port skew
# repair (<level>_PORT_SKEW_TARGET and _PORT_SKEW_REACH), the clock skew
# repair (<level>_CLOCK_SKEW_TARGET and _CLOCK_SKEW_REACH) and the SRAM
# clock floor (<level>_SRAM_CLOCK_FLOOR)
build/%/12_eco.spef: build/%/12_eco.odb flow/extract.tcl flow/spef_corner.tcl flow/platform.tcl
	$(call run_openroad,flow/extract.tcl,12_extract,$*,EXTRACT_INPUT=12_eco)

build/%/13_eco.odb: build/%/12_eco.odb build/%/12_eco.spef flow/eco.tcl flow/detail_route.tcl flow/sram_routing.tcl flow/rc.tcl flow/platform.tcl build/%/cts.settings build/%/route.settings build/%/eco.settings build/%/eco2.settings $$($$*_SDC)
	$(call run_openroad,flow/eco.tcl,13_eco,$*,ECO_INPUT=12_eco ECO_OUTPUT=13_eco HOLD_MARGIN=$($*_ECO2_HOLD_MARGIN) PORT_SKEW_TARGET="$($*_PORT_SKEW_TARGET)" PORT_SKEW_REACH=$($*_PORT_SKEW_REACH) CLOCK_SKEW_TARGET="$($*_CLOCK_SKEW_TARGET)" CLOCK_SKEW_REACH=$($*_CLOCK_SKEW_REACH) SRAM_CLOCK_FLOOR="$($*_SRAM_CLOCK_FLOOR)")

# A second routed ECO, also on trial, routes again only the nets at the
# router's last violations (route-eco-top).
build/cdm_top/12_route_eco.odb: build/cdm_top/11_route.odb flow/route_eco.tcl flow/sram_routing.tcl build/cdm_top/route.settings
	$(call run_openroad,flow/route_eco.tcl,12_route_eco,cdm_top)

# final.odb stands for the GDS, netlist, DEF and SPEF that the stage writes
build/%/final.odb: build/%/$$($$*_FINAL_INPUT) flow/final.tcl $$($$*_VIEW_GDS) $$($$*_SDC) build/%/final.settings
	$(call run_openroad,flow/final.tcl,12_final,$*)

# The GDS and netlist come with final.odb: these rules tell a parallel make
# where they come from.
build/cdm_tile/final.gds build/cdm_top/final.gds: build/%/final.gds: build/%/final.odb ;
build/cdm_tile/final.v build/cdm_top/final.v: build/%/final.v: build/%/final.odb ;

# The top's hand-off views, written like the tile's
TOP_VIEWS := build/cdm_top/views
views-top: $(TOP_VIEWS)/cdm_top.lef $(TOP_VIEWS)/cdm_top_slow.lib $(TOP_VIEWS)/cdm_top_typ.lib $(TOP_VIEWS)/cdm_top_fast.lib

$(TOP_VIEWS)/cdm_top.lef: build/cdm_top/final.odb flow/views.tcl
	$(call run_openroad,flow/views.tcl,views_abstract,cdm_top)

$(TOP_VIEWS)/cdm_top_%.lib: build/cdm_top/final.odb flow/views.tcl flow/clock_tree_arcs.tcl constraints/cdm_top_func.sdc
	mkdir -p build/cdm_top/logs
	$(call level_env,cdm_top) VIEW_CORNER=$* $(call stage_time,views_$*,cdm_top) $(OPENROAD) -log build/cdm_top/logs/views_$*.log flow/views.tcl

# The tile's views are written from its final database, one session a
# corner, so that each view gets its own corner's delays.
$(TILE_VIEWS)/cdm_tile.lef: build/cdm_tile/final.odb flow/views.tcl
	$(call run_openroad,flow/views.tcl,views_abstract,cdm_tile)

$(TILE_VIEWS)/cdm_tile_%.lib: build/cdm_tile/final.odb flow/views.tcl flow/clock_tree_arcs.tcl constraints/cdm_tile_func.sdc
	mkdir -p build/cdm_tile/logs
	$(call level_env,cdm_tile) VIEW_CORNER=$* $(call stage_time,views_$*,cdm_tile) $(OPENROAD) -log build/cdm_tile/logs/views_$*.log flow/views.tcl

clean-tile:
	rm -rf build/cdm_tile
clean-top:
	rm -rf build/cdm_top
