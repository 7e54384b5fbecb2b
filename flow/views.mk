.PHONY: core-views chip-views chip-view-files flat-timing flat-summary

# HAND-OFF VIEWS
# Each level's views are written from its final database, in one openroad
# session for each corner, or for each mode and corner. The chip's Liberty is
# written with the partition's Liberty of the same corner as its macro.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift bist jtag

CORE_FINAL_ODB ?= $(CORE_OUT)/final.odb
CORE_FINAL_V ?= $(CORE_OUT)/final.v
CORE_FINAL_GDS ?= $(CORE_OUT)/final.gds
CORE_VIEWS ?= $(CORE_OUT)/views

CHIP_FINAL_ODB ?= $(CHIP_OUT)/final.odb
CHIP_FINAL_V ?= $(CHIP_OUT)/final.v
CHIP_FINAL_GDS ?= $(CHIP_OUT)/final.gds
CHIP_VIEWS ?= $(CHIP_OUT)/views
CHIP_SDC ?= constraints/shebelle_chip.sdc

# Extraction
RC_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RC_SPREAD ?= 0.11

# A development run takes a placed database and estimates the parasitics
# that a routed one would have extracted.
VIEWS_DEVELOPMENT ?= 0

VIEW_ENV = FLOW_DIR=flow THREADS=$(THREADS) DEVELOPMENT=$(VIEWS_DEVELOPMENT) RC_RULES=$(RC_RULES) RC_SPREAD=$(RC_SPREAD)

view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))

view_files = $(addprefix $(2)/$(1),.gds .lef .v $(VIEW_CORNERS:%=_%.spef) $(VIEW_CORNERS:%=_%.lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=_$(mode)_%.sdc)))

# A view is written again only when the content of its inputs changes, as in
# the flow's stages.
define view_hash
	@mkdir -p $(@D)
	@for input in $(1); do [ -f $$input ] || { echo "views: missing $$input"; exit 1; }; done
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define view_session
	$(VIEW_ENV) $(1) openroad -no_init -exit $(2) > $(3) 2>&1 || { tail -20 $(3); rm -f $@; exit 1; }
endef

# Rules of one level: top, views folder, database, netlist, GDS, SDC, the
# Liberty of its own macros (% for the corner), the layer of its supply pins
# and the cell LEF whose antenna areas its abstract's pins sum up (empty for
# none).
define level_views
.PRECIOUS: $(2)/log/spef_%.sha $(2)/log/lib_%.sha $(2)/log/sdc_%.sha

$(2)/log/gds.sha: $(5) FORCE
	$$(call view_hash,$(5),)

$(2)/$(1).gds: $(2)/log/gds.sha
	cp $(5) $$@

# The netlist has no rule of its own: it is written with the database.
$(2)/log/netlist.sha: $(3) FORCE
	$$(call view_hash,$(4),)

$(2)/$(1).v: $(2)/log/netlist.sha
	cp $(4) $$@

$(2)/log/lef.sha: $(3) flow/views_lef.tcl FORCE
	$$(call view_hash,$(3) flow/views_lef.tcl,$(8) $(9))

$(2)/$(1).lef: $(2)/log/lef.sha
	$$(call view_session,DATABASE=$(3) SUPPLY_LAYER="$(8)" CELL_LEF="$(9)" LEF=$$@,flow/views_lef.tcl,$(2)/log/lef.log)
	@grep "^views:" $(2)/log/lef.log || true

$(2)/log/spef_%.sha: $(3) $(RC_RULES) flow/views.tcl flow/views_spef.tcl FORCE | $(7)
	$$(call view_hash,$(3) $(RC_RULES) flow/views.tcl flow/views_spef.tcl,$$* $(RC_SPREAD) $(VIEWS_DEVELOPMENT))

$(2)/$(1)_%.spef: $(2)/log/spef_%.sha
	$$(call view_session,DATABASE=$(3) CORNER=$$* VIEW_LIBERTY="$$(subst %,$$*,$(7))" SPEF=$$@,flow/views_spef.tcl,$(2)/log/spef_$$*.log)
	@grep "^views:\|^Found" $(2)/log/spef_$$*.log

$(2)/log/lib_%.sha: $(3) $(2)/$(1)_%.spef $(6) $(7) flow/views.tcl flow/views_liberty.tcl FORCE
	$$(call view_hash,$$(filter-out FORCE,$$^),$$*)

$(2)/$(1)_%.lib: $(2)/log/lib_%.sha
	$$(call view_session,DATABASE=$(3) CORNER=$$* VIEW_LIBERTY="$$(subst %,$$*,$(7))" SPEF=$(2)/$(1)_$$*.spef \
		SDC_FILE=$(6) WORK_DIR=$(2)/log LIBERTY=$$@,flow/views_liberty.tcl,$(2)/log/lib_$$*.log)
	@grep -q '^ *cell ("$(1)")' $$@ || { echo "views: no cell $(1) in $$@"; rm -f $$@; exit 1; }

$(2)/log/sdc_%.sha: $(3) $(6) $(VIEW_CORNERS:%=$(2)/$(1)_%.spef) flow/views.tcl flow/views_sdc.tcl FORCE \
		| $(foreach corner,$(VIEW_CORNERS),$(subst %,$(corner),$(7)))
	$$(call view_hash,$$(filter-out FORCE,$$^),$$*)

$(2)/$(1)_%.sdc: $(2)/log/sdc_%.sha
	$$(call view_session,DATABASE=$(3) MODE=$$(call view_mode,$$*) CORNER=$$(call view_corner,$$*) \
		VIEW_LIBERTY="$$(subst %,$$(call view_corner,$$*),$(7))" SPEF=$(2)/$(1)_$$(call view_corner,$$*).spef \
		SDC_FILE=$(6) SDC_VIEW=$$@,flow/views_sdc.tcl,$(2)/log/sdc_$$*.log)
endef

$(eval $(call level_views,shebelle_core,$(CORE_VIEWS),$(CORE_FINAL_ODB),$(CORE_FINAL_V),$(CORE_FINAL_GDS),$(CORE_SDC),,TopMetal1,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef))
$(eval $(call level_views,shebelle_chip,$(CHIP_VIEWS),$(CHIP_FINAL_ODB),$(CHIP_FINAL_V),$(CHIP_FINAL_GDS),$(CHIP_SDC),$(CORE_VIEWS)/shebelle_core_%.lib,))

core-views: $(call view_files,shebelle_core,$(CORE_VIEWS))

# The chip's flow takes the partition's abstract from its views once they
# exist, and make sees them only when it reads the makefiles again.
chip-views: core-views
	$(MAKE) --no-print-directory chip-view-files

chip-view-files: $(call view_files,shebelle_chip,$(CHIP_VIEWS))

# FLAT TIMING
# Both levels' netlists and parasitics in one sta session for each mode and
# corner. The netlists and parasitics are those that each level's whole
# sign-off run extracted from its final database (its layout/final.v and
# parasitics/CORNER.spef), so that the flat figures rest on the same
# extraction as the sign-off of each level: on the views' own extraction,
# run 15b and C3 read -0.015 ns on a partition endpoint that the partition's
# sign-off read as met. A level without its sign-off run fails the step.
# Each session's log ends with its exit status, and the summary fails
# unless every session passed and printed both results.
FLAT_OUT ?= build/flat_timing
FLAT_CORE_RUN ?= build/signoff/shebelle_core
FLAT_CHIP_RUN ?= build/signoff/shebelle_chip
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(VIEW_MODES),$(FLAT_CORNERS:%=$(mode)_%))
flat_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

define flat_run
$(FLAT_OUT)/$(1)_$(2).log: $(CHIP_SDC) scripts/flat_timing.tcl FORCE
	@mkdir -p $(FLAT_OUT)
	@MODE=$(1) CORNER=$(2) CORE_INSTANCE=u_core MACROS="$(CORE_MACROS)" \
		CHIP_NETLIST=$(FLAT_CHIP_RUN)/layout/final.v CORE_NETLIST=$(FLAT_CORE_RUN)/layout/final.v \
		CHIP_SPEF=$(FLAT_CHIP_RUN)/parasitics/$(call flat_corner,$(2)).spef \
		CORE_SPEF=$(FLAT_CORE_RUN)/parasitics/$(call flat_corner,$(2)).spef CHIP_SDC=$(CHIP_SDC) \
		sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $$@.run 2>&1; \
		echo "flat: exit $$$$?" >> $$@.run; mv $$@.run $$@
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

flat-timing:
	$(MAKE) --no-print-directory flat-summary

flat-summary: $(FLAT_RUNS:%=$(FLAT_OUT)/%.log)
	@failed=0; \
	for run in $(FLAT_RUNS); do \
		log=$(FLAT_OUT)/$$run.log; \
		grep "^flat: .* \(setup\|hold\|FAIL\)" $$log; \
		results=$$(grep -c "^flat: .* \(setup\|hold\) wns -\?[0-9.]\+ tns -\?[0-9.]\+$$" $$log); \
		if ! grep -q "^flat: .* PASS$$" $$log || ! grep -q "^flat: exit 0$$" $$log || [ "$$results" != 2 ]; then \
			echo "flat: $$run failed, see $$log"; failed=1; \
		fi; \
	done; \
	exit $$failed
