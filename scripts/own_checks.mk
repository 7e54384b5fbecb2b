.PHONY: own-checks check-floorplan-final spare-distance ir-bist mbist-fault top-layer hold-libraries strict-antenna

FINAL_ODB = $(CORE_OUT)/final.odb

# FLOORPLAN RULES AND UTILIZATION
check-floorplan-final: $(FINAL_ODB)
	$(CORE_ENV) DATABASE=$(FINAL_ODB) openroad -no_init -exit scripts/check_floorplan.tcl

# SPARE CELLS
spare-distance: $(FINAL_ODB)
	DATABASE=$(FINAL_ODB) openroad -no_init -exit scripts/spare_distance.tcl

# IR DROP IN MEMORY BIST
# The log is kept for make reports.
ir-bist: $(FINAL_ODB)
	@mkdir -p build/ir_bist
	set -o pipefail; $(CORE_ENV) DATABASE=$(FINAL_ODB) SPEF=$(CORE_OUT)/final.spef IR_OUT=build/ir_bist \
		openroad -no_init -exit scripts/ir_bist.tcl 2>&1 | tee build/ir_bist/ir_bist.log

# MEMORY BIST ON THE FINAL NETLIST
mbist-fault: $(FINAL_ODB)
	bash tests/cases/mbist_fault/final_netlist.sh --netlist $(CORE_OUT)/final.v

# SIGNAL LAYERS OF THE CHIP
# Stands in for the sign-off's top_layer item, which counts the bond pads'
# ports on TopMetal2: no signal wire or via may lie above Metal5, and a port
# above it only on the bond pad of its own net.
top-layer: $(CHIP_OUT)/final.odb
	DATABASE=$(CHIP_OUT)/final.odb openroad -no_init -exit scripts/check_top_layer.tcl

# HOLD WITH EITHER CELL LIBERTY
# Not part of own-checks: a report of the partition's fast-corner hold in the
# functional mode with the kit's cell Liberty and with the flow platform's
# copy that the sign-off command reads, both on the sign-off run's database
# and parasitics. Flat timing reads the kit's.
HOLD_SIGNOFF ?= build/signoff/shebelle_core
hold-libraries:
	@mkdir -p build/hold_libraries
	@for libraries in kit platform; do \
		LIBRARIES=$$libraries MODE=func DATABASE=$(HOLD_SIGNOFF)/layout/final.odb \
			SPEF=$(HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef SDC_FILE=$(CORE_SDC) MACROS="$(CORE_MACROS)" \
			openroad -no_init -exit -threads $(THREADS) scripts/hold_libraries.tcl \
			> build/hold_libraries/$$libraries.log 2>&1 || { tail -3 build/hold_libraries/$$libraries.log; exit 1; }; \
		grep "worst hold" build/hold_libraries/$$libraries.log; \
	done

# STRICTER ANTENNA DECK ON THE CHIP'S GDS
# The kit's antenna deck with a diode counted only where the ratio's layers
# reach it. It takes about half an hour, so make signoff runs it as a step of
# its own beside the partition's sign-off run, not within own-checks.
strict-antenna: $(CHIP_OUT)/final.gds
	bash scripts/strict_antenna.sh $(CHIP_OUT)/final.gds shebelle_chip build/strict_antenna

# ALL, STOPPING AT THE FIRST FAILURE
own-checks: $(FINAL_ODB)
	$(MAKE) --no-print-directory check-floorplan-final
	$(MAKE) --no-print-directory spare-distance
	$(MAKE) --no-print-directory ir-bist
	$(MAKE) --no-print-directory mbist-fault
	$(MAKE) --no-print-directory scan-shift-final
	$(MAKE) --no-print-directory four-state
	$(MAKE) --no-print-directory top-layer
