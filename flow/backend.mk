.PHONY: cts grt route eco eco2 eco3 eco4 finish gds core-signoff tree-figures

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# CLOCK TREES
# The tree and the slow corner's repair come first, then hold repair at the
# fast corner in a second session.
$(CORE_OUT)/cts.sha: $(CORE_OUT)/place.odb FORCE
	$(call input_hash,$(CORE_OUT)/place.odb flow/cts.tcl flow/clock_leaves.tcl flow/hold.tcl flow/kit.tcl flow/rc.tcl $(CORE_SDC),)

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
# Setup, slew and hold are repaired on the extracted routed database at the
# slow corner, then hold at the fast corner, each followed by incremental
# routing. A session that finds nothing to change writes no database, and its
# input goes on unchanged.
RC_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

$(CORE_OUT)/eco.sha: $(CORE_OUT)/route.odb FORCE
	$(call input_hash,$(CORE_OUT)/route.odb flow/eco.tcl flow/macro_pins.tcl flow/extract.tcl flow/antenna_rounds.tcl flow/kit.tcl flow/rc.tcl $(CORE_SDC),)

$(CORE_OUT)/eco.odb: $(CORE_OUT)/eco.sha
	rm -f $(CORE_OUT)/eco_slow.odb $(CORE_OUT)/eco_fast.odb
	$(CORE_ENV) EXTRACT_INPUT=$(CORE_OUT)/route.odb SPEF=$(CORE_OUT)/eco_route.spef RC_RULES=$(RC_RULES) RC_FACTOR=1.12 \
		openroad -no_init -exit flow/extract.tcl > $(CORE_OUT)/eco_extract_route.log 2>&1 || { tail -20 $(CORE_OUT)/eco_extract_route.log; exit 1; }
	$(CORE_ENV) SDC_FILE=$(CORE_SDC) ECO_CORNER=slow ECO_INPUT=$(CORE_OUT)/route.odb ECO_SPEF=$(CORE_OUT)/eco_route.spef \
		openroad -no_init -exit flow/eco.tcl > $(CORE_OUT)/eco_slow.log 2>&1 || { tail -20 $(CORE_OUT)/eco_slow.log; exit 1; }
	[ -f $(CORE_OUT)/eco_slow.odb ] || cp $(CORE_OUT)/route.odb $(CORE_OUT)/eco_slow.odb
	$(CORE_ENV) EXTRACT_INPUT=$(CORE_OUT)/eco_slow.odb SPEF=$(CORE_OUT)/eco_slow.spef RC_RULES=$(RC_RULES) RC_FACTOR=0.88 \
		openroad -no_init -exit flow/extract.tcl > $(CORE_OUT)/eco_extract_slow.log 2>&1 || { tail -20 $(CORE_OUT)/eco_extract_slow.log; exit 1; }
	$(CORE_ENV) SDC_FILE=$(CORE_SDC) ECO_CORNER=fast ECO_INPUT=$(CORE_OUT)/eco_slow.odb ECO_SPEF=$(CORE_OUT)/eco_slow.spef \
		openroad -no_init -exit flow/eco.tcl > $(CORE_OUT)/eco_fast.log 2>&1 || { tail -20 $(CORE_OUT)/eco_fast.log; exit 1; }
	[ -f $(CORE_OUT)/eco_fast.odb ] || cp $(CORE_OUT)/eco_slow.odb $(CORE_OUT)/eco_fast.odb
	mv $(CORE_OUT)/eco_fast.odb $@
	@grep -h "^eco:\|^worst slack\|^tns\|^antenna:" $(CORE_OUT)/eco_slow.log $(CORE_OUT)/eco_fast.log

eco: $(CORE_OUT)/eco.odb

# SECOND SLOW-CORNER SESSION
# The fast session's hold buffers and their routing move the slow corner
# again: run 15 read -0.123 ns on one setup endpoint and three SRAM pins a
# little over their slew and load limits after it. The slow session runs once
# more, on the extraction of the fast session's database, in a folder of its
# own.
$(CORE_OUT)/eco2.sha: $(CORE_OUT)/eco.odb FORCE
	$(call input_hash,$(CORE_OUT)/eco.odb flow/eco.tcl flow/macro_pins.tcl flow/extract.tcl flow/antenna_rounds.tcl flow/kit.tcl flow/rc.tcl $(CORE_SDC),)

$(CORE_OUT)/eco2.odb: $(CORE_OUT)/eco2.sha
	mkdir -p $(CORE_OUT)/eco2
	rm -f $(CORE_OUT)/eco2/eco_slow.odb
	$(CORE_ENV) EXTRACT_INPUT=$(CORE_OUT)/eco.odb SPEF=$(CORE_OUT)/eco2/eco_fast.spef RC_RULES=$(RC_RULES) RC_FACTOR=1.12 \
		openroad -no_init -exit flow/extract.tcl > $(CORE_OUT)/eco2/extract.log 2>&1 || { tail -20 $(CORE_OUT)/eco2/extract.log; exit 1; }
	$(CORE_ENV) OUT_DIR=$(CORE_OUT)/eco2 SDC_FILE=$(CORE_SDC) ECO_CORNER=slow ECO_INPUT=$(CORE_OUT)/eco.odb ECO_SPEF=$(CORE_OUT)/eco2/eco_fast.spef \
		openroad -no_init -exit flow/eco.tcl > $(CORE_OUT)/eco2/eco_slow.log 2>&1 || { tail -20 $(CORE_OUT)/eco2/eco_slow.log; exit 1; }
	[ -f $(CORE_OUT)/eco2/eco_slow.odb ] || cp $(CORE_OUT)/eco.odb $(CORE_OUT)/eco2/eco_slow.odb
	mv $(CORE_OUT)/eco2/eco_slow.odb $@
	@grep -h "^eco:\|^worst slack\|^tns\|^antenna:" $(CORE_OUT)/eco2/eco_slow.log

eco2: $(CORE_OUT)/eco2.odb

# THIRD SESSION PAIR
# A slow session with a 20% load margin, since the finish stage's fill adds
# coupling that the sessions before it do not see (run 16: one net 302.2 fF
# against 300 fF at sign-off), then a fast session for the hold that its
# changes and the tree figures measured on run 16 call for (flat timing of run
# 16 missed hold by 0.035 ns on two scan inputs).
$(CORE_OUT)/eco3.sha: $(CORE_OUT)/eco2.odb FORCE
	$(call input_hash,$(CORE_OUT)/eco2.odb flow/eco.tcl flow/eco_tdo.tcl flow/macro_pins.tcl flow/extract.tcl flow/antenna_rounds.tcl flow/kit.tcl flow/rc.tcl $(CORE_SDC),)

$(CORE_OUT)/eco3.odb: $(CORE_OUT)/eco3.sha
	mkdir -p $(CORE_OUT)/eco3
	rm -f $(CORE_OUT)/eco3/eco_slow.odb $(CORE_OUT)/eco3/eco_fast.odb
	$(CORE_ENV) EXTRACT_INPUT=$(CORE_OUT)/eco2.odb SPEF=$(CORE_OUT)/eco3/eco2_slow.spef RC_RULES=$(RC_RULES) RC_FACTOR=1.12 \
		openroad -no_init -exit flow/extract.tcl > $(CORE_OUT)/eco3/extract_slow.log 2>&1 || { tail -20 $(CORE_OUT)/eco3/extract_slow.log; exit 1; }
	$(CORE_ENV) OUT_DIR=$(CORE_OUT)/eco3 SDC_FILE=$(CORE_SDC) ECO_CORNER=slow ECO_CAP_MARGIN=20 ECO_EDITS=flow/eco_tdo.tcl ECO_INPUT=$(CORE_OUT)/eco2.odb ECO_SPEF=$(CORE_OUT)/eco3/eco2_slow.spef \
		openroad -no_init -exit flow/eco.tcl > $(CORE_OUT)/eco3/eco_slow.log 2>&1 || { tail -20 $(CORE_OUT)/eco3/eco_slow.log; exit 1; }
	[ -f $(CORE_OUT)/eco3/eco_slow.odb ] || cp $(CORE_OUT)/eco2.odb $(CORE_OUT)/eco3/eco_slow.odb
	$(CORE_ENV) EXTRACT_INPUT=$(CORE_OUT)/eco3/eco_slow.odb SPEF=$(CORE_OUT)/eco3/eco_slow.spef RC_RULES=$(RC_RULES) RC_FACTOR=0.88 \
		openroad -no_init -exit flow/extract.tcl > $(CORE_OUT)/eco3/extract_fast.log 2>&1 || { tail -20 $(CORE_OUT)/eco3/extract_fast.log; exit 1; }
	$(CORE_ENV) OUT_DIR=$(CORE_OUT)/eco3 SDC_FILE=$(CORE_SDC) ECO_CORNER=fast ECO_INPUT=$(CORE_OUT)/eco3/eco_slow.odb ECO_SPEF=$(CORE_OUT)/eco3/eco_slow.spef \
		openroad -no_init -exit flow/eco.tcl > $(CORE_OUT)/eco3/eco_fast.log 2>&1 || { tail -20 $(CORE_OUT)/eco3/eco_fast.log; exit 1; }
	[ -f $(CORE_OUT)/eco3/eco_fast.odb ] || cp $(CORE_OUT)/eco3/eco_slow.odb $(CORE_OUT)/eco3/eco_fast.odb
	mv $(CORE_OUT)/eco3/eco_fast.odb $@
	@grep -h "^eco:\|^worst slack\|^tns\|^antenna:" $(CORE_OUT)/eco3/eco_slow.log $(CORE_OUT)/eco3/eco_fast.log

eco3: $(CORE_OUT)/eco3.odb

# FOURTH SESSION PAIR
# Load repair on the extraction (flow/load_repair.tcl): run 17 left one net
# at 302.2 fF against 300 fF at sign-off, which repair_design had found in the
# slow sessions but sized on wire load models. The slow session puts a buffer
# in front of each net over 90% of its driver's limit and repairs nothing else;
# the fast session then repairs the hold that its changes call for.
$(CORE_OUT)/eco4.sha: $(CORE_OUT)/eco3.odb FORCE
	$(call input_hash,$(CORE_OUT)/eco3.odb flow/eco.tcl flow/load_repair.tcl flow/macro_pins.tcl flow/extract.tcl flow/antenna_rounds.tcl flow/kit.tcl flow/rc.tcl $(CORE_SDC),)

$(CORE_OUT)/eco4.odb: $(CORE_OUT)/eco4.sha
	mkdir -p $(CORE_OUT)/eco4
	rm -f $(CORE_OUT)/eco4/eco_slow.odb $(CORE_OUT)/eco4/eco_fast.odb
	$(CORE_ENV) EXTRACT_INPUT=$(CORE_OUT)/eco3.odb SPEF=$(CORE_OUT)/eco4/eco3_slow.spef RC_RULES=$(RC_RULES) RC_FACTOR=1.12 \
		openroad -no_init -exit flow/extract.tcl > $(CORE_OUT)/eco4/extract_slow.log 2>&1 || { tail -20 $(CORE_OUT)/eco4/extract_slow.log; exit 1; }
	$(CORE_ENV) OUT_DIR=$(CORE_OUT)/eco4 SDC_FILE=$(CORE_SDC) ECO_CORNER=slow ECO_LOAD_MARGIN=10 ECO_LOADS_ONLY=1 ECO_INPUT=$(CORE_OUT)/eco3.odb ECO_SPEF=$(CORE_OUT)/eco4/eco3_slow.spef \
		openroad -no_init -exit flow/eco.tcl > $(CORE_OUT)/eco4/eco_slow.log 2>&1 || { tail -20 $(CORE_OUT)/eco4/eco_slow.log; exit 1; }
	[ -f $(CORE_OUT)/eco4/eco_slow.odb ] || cp $(CORE_OUT)/eco3.odb $(CORE_OUT)/eco4/eco_slow.odb
	$(CORE_ENV) EXTRACT_INPUT=$(CORE_OUT)/eco4/eco_slow.odb SPEF=$(CORE_OUT)/eco4/eco_slow.spef RC_RULES=$(RC_RULES) RC_FACTOR=0.88 \
		openroad -no_init -exit flow/extract.tcl > $(CORE_OUT)/eco4/extract_fast.log 2>&1 || { tail -20 $(CORE_OUT)/eco4/extract_fast.log; exit 1; }
	$(CORE_ENV) OUT_DIR=$(CORE_OUT)/eco4 SDC_FILE=$(CORE_SDC) ECO_CORNER=fast ECO_INPUT=$(CORE_OUT)/eco4/eco_slow.odb ECO_SPEF=$(CORE_OUT)/eco4/eco_slow.spef \
		openroad -no_init -exit flow/eco.tcl > $(CORE_OUT)/eco4/eco_fast.log 2>&1 || { tail -20 $(CORE_OUT)/eco4/eco_fast.log; exit 1; }
	[ -f $(CORE_OUT)/eco4/eco_fast.odb ] || cp $(CORE_OUT)/eco4/eco_slow.odb $(CORE_OUT)/eco4/eco_fast.odb
	mv $(CORE_OUT)/eco4/eco_fast.odb $@
	@grep -h "^eco:\|^load repair:\|^worst slack\|^tns\|^antenna:" $(CORE_OUT)/eco4/eco_slow.log $(CORE_OUT)/eco4/eco_fast.log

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

gds: $(CORE_OUT)/final.gds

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
