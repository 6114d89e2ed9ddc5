# Flat timing, clock tree and IR sum over both levels

.PHONY: flat-timing clock-tree ir-sum

FLAT_CORNERS ?= slow typ fast
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 3600
FLAT_OUT ?= build/own_checks/flat
FLAT_NO_DRIVER ?= 0

# Inputs are the netlists and corner parasitics that the sign-off runs wrote
# (FLAT_FROM=signoff, the default), or with FLAT_FROM=flow the flow's final
# netlists and corner parasitics (flow/final.tcl). Each
# FLAT_* path can also be set alone. The small design in tests/cases/flat_tiny_* passes,
# and fails with FLAT_SDC=tests/cases/flat_tiny_fast.sdc (setup), with
# FLAT_TOP_SPEF=tests/cases/flat_tiny_top_unannotated.spef (parasitics) or with
# the tile tests/cases/clock_late_tile.v and its SPEF (insertion and skew).
FLAT_FROM ?= signoff
signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C
ifeq ($(FLAT_FROM),signoff)
flat_netlist = build/signoff/$(1)/layout/final.v
flat_spef = build/signoff/$(1)/parasitics/$(signoff_corner_$(2)).spef
else
flat_netlist = build/$(1)/final.v
flat_spef = build/$(1)/final_$(2).spef
endif
FLAT_TILE_NETLIST ?= $(call flat_netlist,cdm_tile)
FLAT_TOP_NETLIST ?= $(call flat_netlist,cdm_top)

# One sta session for corner $(1) and mode $(2), its checks in $(3).
# FLAT_SDC replaces the mode's constraints.
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_CHECKS="$(3)" FLAT_REPORTS=$(FLAT_OUT) FLAT_NO_DRIVER=$(FLAT_NO_DRIVER) \
	FLAT_MACROS="$(cdm_top_MACROS)" FLAT_SDC=$(FLAT_SDC) \
	TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	TILE_SPEF=$(or $(FLAT_TILE_SPEF),$(call flat_spef,cdm_tile,$(1))) \
	TOP_SPEF=$(or $(FLAT_TOP_SPEF),$(call flat_spef,cdm_top,$(1))) \
	timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	2>&1 | tee $(FLAT_OUT)/$(4).log

# Every session runs, and the target fails at the end if any of them did.
flat-timing: scripts/flat_timing.tcl
	@mkdir -p $(FLAT_OUT); set -o pipefail; failed=; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,func shift, \
		$(call flat_session,$(corner),$(mode),$(if $(filter func,$(mode)),slack clock,slack),$(corner)_$(mode)) \
		|| failed="$$failed $(corner)/$(mode)";)) \
	if [ -n "$$failed" ]; then echo "flat-timing: failed$$failed"; exit 1; fi; echo "flat-timing: passed"

clock-tree: scripts/flat_timing.tcl
	@mkdir -p $(FLAT_OUT); set -o pipefail; failed=; \
	$(foreach corner,$(FLAT_CORNERS), \
		$(call flat_session,$(corner),func,clock,clock_$(corner)) || failed="$$failed $(corner)";) \
	if [ -n "$$failed" ]; then echo "clock-tree: failed$$failed"; exit 1; fi; echo "clock-tree: passed"

# The reports come from full sign-off runs, or runs with --only ir. A case
# such as tests/cases/ir_tile_2pct.json can stand in for either.
IR_TILE_REPORT ?= build/signoff/cdm_tile/report.json
IR_TOP_REPORT ?= build/signoff/cdm_top/report.json

ir-sum: scripts/ir_sum.py
	python3 scripts/ir_sum.py $(IR_TILE_REPORT) $(IR_TOP_REPORT)

# Clock latency of the routed tile after its pin, which the top's tree
# stage takes as cdm_top_TILE_CLOCK_LATENCY
.PHONY: tile-clock-latency
tile-clock-latency: build/cdm_tile/final.odb scripts/tile_clock_latency.tcl
	VIEW_CORNER=slow LIBS_slow= openroad -no_init -exit -threads 2 scripts/tile_clock_latency.tcl
