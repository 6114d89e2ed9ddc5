# Hand-off views of both levels from their final databases

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_MANIFEST ?= handoff/MANIFEST.csv
RUN ?= dev

handoff_levels := cdm_tile cdm_top
handoff_corners := slow typ fast
handoff_modes := func shift
handoff_cell_lib_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
handoff_cell_lib_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
handoff_cell_lib_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Liberty of level $(1)'s macros at corner $(2). The top reads the tile's
# hand-off view of the same corner, not the flow's.
handoff_libs = $(foreach m,$($(1)_MACROS),$(call macro_lib,$(m),$(2))) \
	$(if $($(1)_VIEW_LIBS),$(HANDOFF_DIR)/cdm_tile_$(2).lib)

# One OpenROAD session on level $(2) running $(1), logged as $(3), with
# the extra environment $(4). The session reads build/LEVEL and writes only
# to HANDOFF_DIR.
handoff_openroad = mkdir -p $(HANDOFF_DIR)/logs && $(call level_env,$(2)) THREADS=$(HANDOFF_THREADS) \
	HANDOFF_DIR=$(HANDOFF_DIR) $(4) /usr/bin/time -a -o $(HANDOFF_DIR)/logs/times.txt -f "$(3) %e s %M kB" \
	openroad -no_init -exit -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/logs/$(3).log $(1)

handoff_views = $(foreach level,$(handoff_levels),views/$(level)/$(level).lef \
	$(foreach corner,$(handoff_corners),views/$(level)/$(level)_$(corner).lib))
handoff_files = $(HANDOFF_DIR)/slice.tcl $(foreach level,$(handoff_levels), \
	$(HANDOFF_DIR)/$(level).gds $(HANDOFF_DIR)/$(level).lef $(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level)_pg.v \
	$(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/$(level)_$(corner).lib $(HANDOFF_DIR)/$(level)_$(corner).spef \
		$(foreach mode,$(handoff_modes),$(HANDOFF_DIR)/$(level)_$(mode)_$(corner).sdc)))

.PHONY: handoff handoff-views check-liberty check-liberty-case

handoff: $(handoff_files) $(HANDOFF_MANIFEST)

handoff-views: $(handoff_views)

$(HANDOFF_MANIFEST): $(handoff_files) scripts/handoff_manifest.py
	mkdir -p $(dir $@)
	python3 scripts/handoff_manifest.py --run $(RUN) --folder $(HANDOFF_DIR) --output $@ $(notdir $(handoff_files))

$(HANDOFF_DIR)/slice.tcl: flow/slice.tcl
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# level $(1)
define handoff_level
$(HANDOFF_DIR)/$(1).gds: build/$(1)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $$< $$@

$(HANDOFF_DIR)/$(1).v: build/$(1)/final.v
	mkdir -p $(HANDOFF_DIR)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)_pg.v: build/$(1)/final.odb flow/handoff_netlist.tcl
	$$(call handoff_openroad,flow/handoff_netlist.tcl,$(1),netlist_$(1))

$(HANDOFF_DIR)/$(1).lef: build/$(1)/final.odb flow/handoff_abstract.tcl
	$$(call handoff_openroad,flow/handoff_abstract.tcl,$(1),abstract_$(1))

views/$(1)/%: $(HANDOFF_DIR)/%
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef

# level $(1) at corner $(2)
define handoff_corner
$(HANDOFF_DIR)/$(1)_$(2).spef: build/$(1)/final.odb flow/handoff_spef.tcl
	$$(call handoff_openroad,flow/handoff_spef.tcl,$(1),spef_$(1)_$(2),VIEW_CORNER=$(2))

$(HANDOFF_DIR)/$(1)_$(2).lib: build/$(1)/final.odb $(HANDOFF_DIR)/$(1)_$(2).spef flow/handoff_liberty.tcl flow/clock_tree_arcs.tcl flow/platform.tcl $$($(1)_SDC) $(call handoff_libs,$(1),$(2))
	$$(call handoff_openroad,flow/handoff_liberty.tcl,$(1),liberty_$(1)_$(2),VIEW_CORNER=$(2) LIBS_$(2)="$(call handoff_libs,$(1),$(2))")

$(HANDOFF_DIR)/$(1)_%_$(2).sdc: build/$(1)/final.odb $(HANDOFF_DIR)/$(1)_$(2).spef flow/handoff_sdc.tcl constraints/$(1)_%.sdc $(call handoff_libs,$(1),$(2))
	$$(call handoff_openroad,flow/handoff_sdc.tcl,$(1),sdc_$(1)_$$*_$(2),VIEW_CORNER=$(2) HANDOFF_MODE=$$* LIBS_$(2)="$(call handoff_libs,$(1),$(2))")
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_level,$(level))) \
	$(foreach corner,$(handoff_corners),$(eval $(call handoff_corner,$(level),$(corner)))))

# Liberty against flat timing
# Each view is held to the flat timing of its level at its corner
# (scripts/check_liberty.py). Every pair runs, and the target fails at the
# end if any of them failed.
check_liberty = python3 scripts/check_liberty.py $(1) $(2) --liberty $(3) --netlist $(HANDOFF_DIR)/$(1).v \
	--spef $(HANDOFF_DIR)/$(1)_$(2).spef --sdc $($(1)_SDC) --threads $(HANDOFF_THREADS) \
	--libs "$(handoff_cell_lib_$(2)) $(call handoff_libs,$(1),$(2))" --out $(4) \
	$(if $($(1)_VIEW_LIBS),--tile cdm_tile --tile-netlist $(HANDOFF_DIR)/cdm_tile.v \
		--tile-spef $(HANDOFF_DIR)/cdm_tile_$(2).spef --tile-liberty $(HANDOFF_DIR)/cdm_tile_$(2).lib)

check-liberty: $(handoff_files) scripts/check_liberty.py flow/handoff_flat.tcl
	@failed=; \
	$(foreach level,$(handoff_levels),$(foreach corner,$(handoff_corners), \
		$(call check_liberty,$(level),$(corner),$(HANDOFF_DIR)/$(level)_$(corner).lib,$(HANDOFF_DIR)/check) \
		|| failed="$$failed $(level)/$(corner)";)) \
	if [ -n "$$failed" ]; then echo "check-liberty: failed$$failed"; exit 1; fi; echo "check-liberty: passed"

# The check must fail on a view with one arc changed. LIBERTY_CASE names a
# sed script that damages the tile's slow view.
LIBERTY_CASE ?= tests/cases/liberty_setup_arc.sed
check-liberty-case: $(HANDOFF_DIR)/cdm_tile_slow.lib $(HANDOFF_DIR)/cdm_tile.v $(HANDOFF_DIR)/cdm_tile_slow.spef $(LIBERTY_CASE) scripts/check_liberty.py
	mkdir -p $(HANDOFF_DIR)/case
	sed -f $(LIBERTY_CASE) $(HANDOFF_DIR)/cdm_tile_slow.lib > $(HANDOFF_DIR)/case/cdm_tile_slow.lib
	! cmp -s $(HANDOFF_DIR)/cdm_tile_slow.lib $(HANDOFF_DIR)/case/cdm_tile_slow.lib
	@if $(call check_liberty,cdm_tile,slow,$(HANDOFF_DIR)/case/cdm_tile_slow.lib,$(HANDOFF_DIR)/case) \
		> $(HANDOFF_DIR)/case/check.out; then \
		cat $(HANDOFF_DIR)/case/check.out; echo "check-liberty-case: the damaged view passed"; exit 1; fi; \
	cat $(HANDOFF_DIR)/case/check.out; \
	if grep -q "off by" $(HANDOFF_DIR)/case/check.out; then echo "check-liberty-case: failed as expected"; \
	else echo "check-liberty-case: the check failed without finding the arc"; exit 1; fi
