.PHONY: cts grt route eco eco2 eco3 strict-markers eco4 finish gds core-signoff tree-figures port-bounds path-report

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# CLOCK TREES
# The tree and the slow corner's repair come first, then hold repair at the
# fast corner in a second session.
$(CORE_OUT)/cts.sha: $(CORE_OUT)/place.odb FORCE
	$(call input_hash,$(CORE_OUT)/place.odb flow/cts.tcl flow/clock_leaves.tcl flow/hold.tcl flow/test_reset.tcl flow/kit.tcl flow/rc.tcl $(CORE_SDC),)

$(CORE_OUT)/cts.odb: $(CORE_OUT)/cts.sha
	$(CORE_ENV) SDC_FILE=$(CORE_SDC) \
		openroad -no_init -exit flow/cts.tcl > $(CORE_OUT)/cts.log 2>&1 || { tail -20 $(CORE_OUT)/cts.log; rm -f $@; exit 1; }
	$(CORE_ENV) SDC_FILE=$(CORE_SDC) \
		openroad -no_init -exit flow/hold.tcl > $(CORE_OUT)/hold.log 2>&1 || { tail -20 $(CORE_OUT)/hold.log; rm -f $@; exit 1; }
	@grep "^cts:\|^hold:\|^worst slack\|^tns" $(CORE_OUT)/cts.log $(CORE_OUT)/hold.log

cts: $(CORE_OUT)/cts.odb

# GLOBAL ROUTE, ANTENNAS AND DECAP
$(CORE_OUT)/grt.sha: $(CORE_OUT)/cts.odb FORCE
	$(call input_hash,$(CORE_OUT)/cts.odb flow/grt.tcl flow/macro_pins.tcl flow/kit.tcl flow/rc.tcl flow/test_reset.tcl $(CORE_SDC),)

$(CORE_OUT)/grt.odb: $(CORE_OUT)/grt.sha
	$(CORE_ENV) SDC_FILE=$(CORE_SDC) \
		openroad -no_init -exit flow/grt.tcl > $(CORE_OUT)/grt.log 2>&1 || { tail -20 $(CORE_OUT)/grt.log; rm -f $@; exit 1; }
	@grep "^route:\|^worst slack\|^tns\|Total overflow" $(CORE_OUT)/grt.log

grt: $(CORE_OUT)/grt.odb

# DETAILED ROUTE
$(CORE_OUT)/route.sha: $(CORE_OUT)/grt.odb FORCE
	$(call input_hash,$(CORE_OUT)/grt.odb flow/route.tcl flow/antenna_rounds.tcl flow/kit.tcl flow/rc.tcl $(CORE_SDC),)

$(CORE_OUT)/route.odb: $(CORE_OUT)/route.sha
	$(CORE_ENV) SDC_FILE=$(CORE_SDC) \
		openroad -no_init -exit flow/route.tcl > $(CORE_OUT)/route.log 2>&1 || { tail -20 $(CORE_OUT)/route.log; rm -f $@; exit 1; }
	@grep "^route:\|^worst slack\|^tns\|Total overflow\|Number of violations" $(CORE_OUT)/route.log

# The picture is drawn by the GUI without a display.
$(CORE_OUT)/route.png: $(CORE_OUT)/route.odb flow/route_picture.tcl
	$(CORE_ENV) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/route_picture.tcl > $(CORE_OUT)/route_picture.log 2>&1 || { tail -20 $(CORE_OUT)/route_picture.log; exit 1; }

route: $(CORE_OUT)/route.odb $(CORE_OUT)/route.png

# TIMING ECO
# Each session reads its input's extraction at its own corner's RC (1.12 for
# slow, 0.88 for fast, the sign-off's range), repairs, and routes the changed
# nets incrementally. A session that finds nothing to change writes no
# database, and its input goes on unchanged.
RC_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# $(1) folder, $(2) input database, $(3) corner, $(4) settings of the session
define eco_session
	$(CORE_ENV) EXTRACT_INPUT=$(2) SPEF=$(1)/input_$(3).spef RC_RULES=$(RC_RULES) RC_FACTOR=$(if $(filter slow,$(3)),1.12,0.88) \
		openroad -no_init -exit flow/extract.tcl > $(1)/extract_$(3).log 2>&1 || { tail -20 $(1)/extract_$(3).log; exit 1; }
	$(CORE_ENV) OUT_DIR=$(1) SDC_FILE=$(CORE_SDC) ECO_CORNER=$(3) $(4) ECO_INPUT=$(2) ECO_SPEF=$(1)/input_$(3).spef \
		openroad -no_init -exit flow/eco.tcl > $(1)/eco_$(3).log 2>&1 || { tail -20 $(1)/eco_$(3).log; exit 1; }
	[ -f $(1)/eco_$(3).odb ] || cp $(2) $(1)/eco_$(3).odb
endef

ECO_INPUTS = flow/eco.tcl flow/test_reset.tcl flow/eco_tdo.tcl flow/eco_sizes.tcl flow/load_repair.tcl flow/macro_pins.tcl flow/extract.tcl flow/antenna_rounds.tcl flow/kit.tcl flow/rc.tcl $(CORE_SDC)

# Every session finds its targets in its own timing and electrical reports.
# A slow session repairs slew, load and fanout (repair_design at a 20% load
# margin, since the finish stage's fill adds coupling that no session sees),
# loads over 90% of their drivers' limits on the extraction
# (flow/load_repair.tcl), SRAM pins near their limits, setup, and hold at the
# slow corner. The fast session repairs hold. New buffers are never buf_1
# (flow/eco_sizes.tcl). Antenna rounds after routing run only in the last
# two sessions: the first two leave their antenna misses to the next one,
# which adds the diodes before its own routing pass.

# The fast session's hold margin in ns (flow/eco.tcl).
ECO_HOLD_MARGIN ?= 0.05

# FIRST SESSION PAIR
# The slow session also shortens the TDO launch (flow/eco_tdo.tcl).
$(CORE_OUT)/eco.sha: $(CORE_OUT)/route.odb FORCE
	$(call input_hash,$(CORE_OUT)/route.odb $(ECO_INPUTS),$(ECO_HOLD_MARGIN))

$(CORE_OUT)/eco.odb: $(CORE_OUT)/eco.sha
	mkdir -p $(CORE_OUT)/eco
	rm -f $(CORE_OUT)/eco/eco_slow.odb $(CORE_OUT)/eco/eco_fast.odb
	$(call eco_session,$(CORE_OUT)/eco,$(CORE_OUT)/route.odb,slow,ECO_CAP_MARGIN=20 ECO_LOAD_MARGIN=10 ECO_ANTENNA_ROUNDS=0 ECO_EDITS="flow/eco_tdo.tcl flow/eco_sizes.tcl")
	$(call eco_session,$(CORE_OUT)/eco,$(CORE_OUT)/eco/eco_slow.odb,fast,ECO_ANTENNA_ROUNDS=0 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))
	mv $(CORE_OUT)/eco/eco_fast.odb $@
	@grep -h "^eco:\|^eco tdo:\|^eco sizes:\|^load repair:\|^worst slack\|^tns\|^antenna:" $(CORE_OUT)/eco/eco_slow.log $(CORE_OUT)/eco/eco_fast.log

eco: $(CORE_OUT)/eco.odb

# SECOND SLOW SESSION
# The fast session's hold buffers and their routing move the slow corner
# again (run 15: one setup endpoint at -0.123 ns and three SRAM pins over
# their slew and load limits), so the slow session runs once more with the
# same repairs, and the antenna rounds.
$(CORE_OUT)/eco2.sha: $(CORE_OUT)/eco.odb FORCE
	$(call input_hash,$(CORE_OUT)/eco.odb $(ECO_INPUTS),)

$(CORE_OUT)/eco2.odb: $(CORE_OUT)/eco2.sha
	mkdir -p $(CORE_OUT)/eco2
	rm -f $(CORE_OUT)/eco2/eco_slow.odb
	$(call eco_session,$(CORE_OUT)/eco2,$(CORE_OUT)/eco.odb,slow,ECO_CAP_MARGIN=20 ECO_LOAD_MARGIN=10 ECO_EDITS=flow/eco_sizes.tcl)
	mv $(CORE_OUT)/eco2/eco_slow.odb $@
	@grep -h "^eco:\|^eco sizes:\|^load repair:\|^worst slack\|^tns\|^antenna:" $(CORE_OUT)/eco2/eco_slow.log

eco2: $(CORE_OUT)/eco2.odb

# THIRD SLOW SESSION
# Run 19's second slow session left setup misses on its own new nets, which
# it had sized on wire load models (finish: -0.43 ns at the slow corner on
# the extraction). The third reads the extraction of the second's routing.
# Like the second, it writes no database when it finds nothing to repair,
# and then costs only its extraction and timing.
$(CORE_OUT)/eco3.sha: $(CORE_OUT)/eco2.odb flow/eco_clock_gates.tcl FORCE
	$(call input_hash,$(CORE_OUT)/eco2.odb $(ECO_INPUTS) flow/eco_clock_gates.tcl,)

$(CORE_OUT)/eco3.odb: $(CORE_OUT)/eco3.sha
	mkdir -p $(CORE_OUT)/eco3
	rm -f $(CORE_OUT)/eco3/eco_slow.odb
	$(call eco_session,$(CORE_OUT)/eco3,$(CORE_OUT)/eco2.odb,slow,ECO_CAP_MARGIN=20 ECO_LOAD_MARGIN=10 ECO_EDITS="flow/eco_sizes.tcl flow/eco_clock_gates.tcl")
	mv $(CORE_OUT)/eco3/eco_slow.odb $@
	@grep -h "^eco:\|^eco sizes:\|^eco clock gates:\|^load repair:\|^worst slack\|^tns\|^antenna:" $(CORE_OUT)/eco3/eco_slow.log

eco3: $(CORE_OUT)/eco3.odb

# STRICT ANTENNA SESSION
# The stricter antenna step (scripts/strict_antenna.sh), which judges the
# chip's GDS, reads the GDS of the third session's database, since OpenROAD's
# checker can read a gate under the ratio that the step counts over it (see
# flow/eco_strict_antenna.tcl). flow/antenna_markers.py lists the marked
# gates with the wiring to their pins, and a fourth slow session puts a
# diode at each of those pins, beside its usual repairs. The step reads no
# fill, so the GDS is streamed without the finish stage's. The step fails on
# any marker; here only a run that writes its count goes on.
$(CORE_OUT)/strict/markers.sha: $(CORE_OUT)/eco3.odb FORCE
	@mkdir -p $(CORE_OUT)/strict
	$(call input_hash,$(CORE_OUT)/eco3.odb flow/write_def.tcl flow/gds.py scripts/strict_antenna.sh flow/antenna_markers.py,$(CORE_MACROS))

$(CORE_OUT)/strict/markers.txt: $(CORE_OUT)/strict/markers.sha
	rm -f $@ $(CORE_OUT)/strict/antenna.lyrdb
	$(CORE_ENV) DATABASE=$(CORE_OUT)/eco3.odb DEF=$(CORE_OUT)/strict/eco3.def \
		openroad -no_init -exit flow/write_def.tcl > $(CORE_OUT)/strict/def.log 2>&1 || { tail -20 $(CORE_OUT)/strict/def.log; exit 1; }
	klayout -b -r flow/gds.py \
		-rd def_file=$(CORE_OUT)/strict/eco3.def -rd gds_file=$(CORE_OUT)/strict/eco3.gds -rd top=shebelle_core \
		-rd kit=$(KIT_REF) -rd macros="$(CORE_MACROS)" \
		> $(CORE_OUT)/strict/gds.log 2>&1 || { tail -20 $(CORE_OUT)/strict/gds.log; exit 1; }
	@grep "^gds:" $(CORE_OUT)/strict/gds.log
	bash scripts/strict_antenna.sh $(CORE_OUT)/strict/eco3.gds shebelle_core $(CORE_OUT)/strict > $(CORE_OUT)/strict/strict.log 2>&1 \
		|| grep -q "^strict antenna: [0-9]* markers$$" $(CORE_OUT)/strict/strict.log || { tail -5 $(CORE_OUT)/strict/strict.log; exit 1; }
	@grep "^strict antenna: [0-9]* markers$$" $(CORE_OUT)/strict/strict.log
	klayout -b -r flow/antenna_markers.py -rd gds=$(CORE_OUT)/strict/eco3.gds -rd top=shebelle_core \
		-rd report=$(CORE_OUT)/strict/antenna.lyrdb -rd out=$@.new \
		> $(CORE_OUT)/strict/markers.log 2>&1 || { tail -5 $(CORE_OUT)/strict/markers.log; exit 1; }
	@grep "^antenna markers:" $(CORE_OUT)/strict/markers.log
	mv $@.new $@

strict-markers: $(CORE_OUT)/strict/markers.txt

$(CORE_OUT)/eco4.sha: $(CORE_OUT)/eco3.odb $(CORE_OUT)/strict/markers.txt FORCE
	$(call input_hash,$(CORE_OUT)/eco3.odb $(CORE_OUT)/strict/markers.txt $(ECO_INPUTS) flow/eco_strict_antenna.tcl,)

$(CORE_OUT)/eco4.odb: $(CORE_OUT)/eco4.sha
	mkdir -p $(CORE_OUT)/eco4
	rm -f $(CORE_OUT)/eco4/eco_slow.odb
	$(call eco_session,$(CORE_OUT)/eco4,$(CORE_OUT)/eco3.odb,slow,ECO_CAP_MARGIN=20 ECO_LOAD_MARGIN=10 STRICT_MARKERS=$(CORE_OUT)/strict/markers.txt ECO_EDITS="flow/eco_sizes.tcl flow/eco_strict_antenna.tcl")
	mv $(CORE_OUT)/eco4/eco_slow.odb $@
	@grep -h "^eco:\|^eco sizes:\|^eco strict antenna:\|^load repair:\|^worst slack\|^tns\|^antenna:" $(CORE_OUT)/eco4/eco_slow.log

eco4: $(CORE_OUT)/eco4.odb

# FILL, FINAL DATABASE AND NETLIST
$(CORE_OUT)/final.sha: $(CORE_OUT)/eco4.odb FORCE
	$(call input_hash,$(CORE_OUT)/eco4.odb flow/finish.tcl flow/fill_rules.json flow/kit.tcl $(CORE_SDC),)

$(CORE_OUT)/final.odb: $(CORE_OUT)/final.sha
	$(CORE_ENV) SDC_FILE=$(CORE_SDC) \
		openroad -no_init -exit flow/finish.tcl > $(CORE_OUT)/finish.log 2>&1 || { tail -20 $(CORE_OUT)/finish.log; rm -f $@; exit 1; }
	@grep "^finish:\|^worst slack\|^tns" $(CORE_OUT)/finish.log

finish: $(CORE_OUT)/final.odb

# GDS
# The DEF is streamed with the kit's layer map and its cells' layouts merged in.
$(CORE_OUT)/final.gds: $(CORE_OUT)/final.odb flow/gds.py
	klayout -b -r flow/gds.py \
		-rd def_file=$(CORE_OUT)/final.def -rd gds_file=$@ -rd top=shebelle_core \
		-rd kit=$(KIT_REF) -rd macros="$(CORE_MACROS)" \
		> $(CORE_OUT)/gds.log 2>&1 || { tail -20 $(CORE_OUT)/gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(CORE_OUT)/gds.log

# The finished partition's picture, as the routed one's.
$(CORE_OUT)/final.png: $(CORE_OUT)/final.odb flow/route_picture.tcl
	$(CORE_ENV) PICTURE=final QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/route_picture.tcl > $(CORE_OUT)/final_picture.log 2>&1 || { tail -20 $(CORE_OUT)/final_picture.log; exit 1; }

gds: $(CORE_OUT)/final.gds $(CORE_OUT)/final.png

# SIGN-OFF
# The run stays in its default folder, where the chip's check of the levels
# finds it.
core-signoff: $(CORE_OUT)/final.odb $(CORE_OUT)/final.gds
	signoff run signoff/shebelle_core.toml -j $(THREADS)

# TREE FIGURES
# The mean register clock arrivals of the finished partition at each corner,
# for the tree figures of its SDC (see there).
tree-figures: $(foreach corner,fast typ slow,$(CORE_OUT)/views/shebelle_core_$(corner).spef)
	@for corner in fast typ slow; do \
		$(VIEW_ENV) DATABASE=$(CORE_OUT)/final.odb CORNER=$$corner VIEW_LIBERTY="" SDC_FILE=$(CORE_SDC) \
			SPEF=$(CORE_OUT)/views/shebelle_core_$$corner.spef \
			openroad -no_init -exit flow/tree_figures.tcl > $(CORE_OUT)/views/log/tree_$$corner.log 2>&1 \
			|| { tail -20 $(CORE_OUT)/views/log/tree_$$corner.log; exit 1; }; \
		grep "^tree:" $(CORE_OUT)/views/log/tree_$$corner.log; \
	done

# PORT BOUNDS
# The sign-off configuration's port bounds must be the ones that the SDC's
# figures give.
port-bounds:
	python3 scripts/port_bounds.py --check

# PATH REPORT
# The worst setup paths from the registers that FROM names, on the placed
# database at the slow corner (make path-report FROM='link_flush*_reg').
path-report: $(CORE_OUT)/place.odb
	$(CORE_ENV) DATABASE=$(CORE_OUT)/place.odb SDC_FILE=$(CORE_SDC) FROM='$(FROM)' \
		openroad -no_init -exit flow/path_report.tcl > $(CORE_OUT)/path_report.log 2>&1 || { tail -20 $(CORE_OUT)/path_report.log; exit 1; }
	@grep "^path report:\|^worst slack\|slack (" $(CORE_OUT)/path_report.log
