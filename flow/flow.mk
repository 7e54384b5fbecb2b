.PHONY: synth floorplan pdn place check-floorplan chip-synth FORCE

THREADS ?= 8
CORE_OUT := build/shebelle_core

CORE_RTL ?= $(shell if [ -f designs/shebelle_core.json ]; then \
	python3 -c 'import json; print(" ".join(json.load(open("designs/shebelle_core.json"))["files"]))'; \
	else echo rtl/shebelle_pkg.sv $$(ls rtl/*.sv | grep -v "shebelle_pkg.sv\|shebelle_chip.sv"); fi)

CORE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CORE_SDC := constraints/shebelle_core.sdc

# SETTINGS BY STAGE
ABC_DELAY_PS ?= 7000
# The partition's outline is the specification's die area goal
# (5,096,300 um2 at most): 2,254.56 x 2,260.44 um.
DIE_WIDTH := 2254.56
DIE_HEIGHT := 2260.44
PLACE_DENSITY ?= 0.70

CORE_ENV := FLOW_DIR=flow OUT_DIR=$(CORE_OUT) THREADS=$(THREADS) MACROS="$(CORE_MACROS)"

# Each stage runs again only when the content of its inputs changes: the
# checkout is laid out afresh every session while build/ stays, so file
# times say nothing. A stage's .sha file is rewritten only when the hash of
# its inputs and settings differs from the one it holds. File names are left
# out of the hash, so a stage's output folder can move.
define input_hash
	@mkdir -p $(CORE_OUT)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(CORE_OUT)/synth.sha: FORCE
	$(call input_hash,$(CORE_RTL) flow/synth.tcl flow/abc_delay.script,$(CORE_MACROS) $(ABC_DELAY_PS))

$(CORE_OUT)/synth.v: $(CORE_OUT)/synth.sha
	$(CORE_ENV) RTL_FILES="$(CORE_RTL)" ABC_DELAY_PS=$(ABC_DELAY_PS) \
		yosys -c flow/synth.tcl > $(CORE_OUT)/synth.log 2>&1 || { tail -20 $(CORE_OUT)/synth.log; rm -f $@; exit 1; }
	@awk '$$3 ~ /^sg13g2_/ { total += $$1; if ($$3 ~ /^sg13g2_(buf|tie)/) buffers += $$1 } \
		$$3 ~ /^RM_IHPSG13/ { macros += $$1 } \
		END { printf "synth: %d cells, %d without buffers and ties, %d macros\n", total, total - buffers, macros }' \
		$(CORE_OUT)/synth_stat.txt

synth: $(CORE_OUT)/synth.v

# SRAM LEFS FOR THE ANTENNA CHECKER
# Run-time copies of the kit's SRAM LEFs, in which each input pin's gate area
# is scaled so that OpenROAD's antenna checker, which reads no macro's own
# wiring, holds a net into the pin to the kit deck's limit on both
# (flow/sram_antenna.py). The floorplan reads them; every later stage takes
# the masters from its database.
MACRO_LEF_DIR := $(CORE_OUT)/lef
MACRO_LEFS := $(CORE_MACROS:%=$(MACRO_LEF_DIR)/%.lef)

$(MACRO_LEF_DIR)/%.lef: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/%.lef flow/sram_antenna.py
	@mkdir -p $(MACRO_LEF_DIR)
	python3 flow/sram_antenna.py $< $@

# FLOORPLAN
$(CORE_OUT)/floorplan.sha: $(CORE_OUT)/synth.v $(MACRO_LEFS) FORCE
	$(call input_hash,$(CORE_OUT)/synth.v $(MACRO_LEFS) flow/floorplan.tcl flow/kit.tcl flow/pinout.tcl flow/scan.tcl flow/scan_swap.tcl,$(DIE_WIDTH) $(DIE_HEIGHT))

$(CORE_OUT)/floorplan.odb: $(CORE_OUT)/floorplan.sha
	$(CORE_ENV) MACRO_LEF_DIR=$(MACRO_LEF_DIR) DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT) \
		openroad -no_init -exit flow/floorplan.tcl > $(CORE_OUT)/floorplan.log 2>&1 || { tail -20 $(CORE_OUT)/floorplan.log; rm -f $@; exit 1; }
	@grep "^floorplan:\|^scan:" $(CORE_OUT)/floorplan.log

floorplan: $(CORE_OUT)/floorplan.odb

# POWER GRID
$(CORE_OUT)/pdn.sha: $(CORE_OUT)/floorplan.odb FORCE
	$(call input_hash,$(CORE_OUT)/floorplan.odb flow/pdn.tcl flow/kit.tcl,)

$(CORE_OUT)/pdn.odb: $(CORE_OUT)/pdn.sha
	$(CORE_ENV) openroad -no_init -exit flow/pdn.tcl > $(CORE_OUT)/pdn.log 2>&1 || { tail -20 $(CORE_OUT)/pdn.log; rm -f $@; exit 1; }

pdn: $(CORE_OUT)/pdn.odb

# GLOBAL PLACEMENT
$(CORE_OUT)/place.sha: $(CORE_OUT)/pdn.odb FORCE
	$(call input_hash,$(CORE_OUT)/pdn.odb flow/place.tcl flow/macro_pins.tcl flow/kit.tcl flow/rc.tcl flow/test_reset.tcl flow/scan.tcl flow/scan_stitch.tcl $(CORE_SDC),$(PLACE_DENSITY))

$(CORE_OUT)/place.odb: $(CORE_OUT)/place.sha
	$(CORE_ENV) SDC_FILE=$(CORE_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
		openroad -no_init -exit flow/place.tcl > $(CORE_OUT)/place.log 2>&1 || { tail -20 $(CORE_OUT)/place.log; rm -f $@; exit 1; }
	@grep "^scan:\|^worst slack\|^tns\|^Design area" $(CORE_OUT)/place.log

# The picture is drawn by the GUI without a display.
$(CORE_OUT)/place.png: $(CORE_OUT)/place.odb
	$(CORE_ENV) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(CORE_OUT)/picture.log 2>&1 || { tail -20 $(CORE_OUT)/picture.log; exit 1; }

place: $(CORE_OUT)/place.odb $(CORE_OUT)/place.png

# CHIP TOP
CHIP_OUT := build/shebelle_chip
CHIP_RTL := rtl/shebelle_pkg.sv rtl/shebelle_chip.sv

$(CHIP_OUT)/synth.sha: $(CORE_OUT)/synth.v FORCE
	@mkdir -p $(CHIP_OUT)
	@{ sha256sum $(CHIP_RTL) $(CORE_OUT)/synth.v flow/chip_synth.tcl; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHIP_OUT)/synth.v: $(CHIP_OUT)/synth.sha
	FLOW_DIR=flow OUT_DIR=$(CHIP_OUT) MACROS="$(CORE_MACROS)" RTL_FILES="$(CHIP_RTL)" CORE_NETLIST=$(CORE_OUT)/synth.v \
		yosys -c flow/chip_synth.tcl > $(CHIP_OUT)/synth.log 2>&1 || { tail -20 $(CHIP_OUT)/synth.log; rm -f $@; exit 1; }

chip-synth: $(CHIP_OUT)/synth.v

# FLOORPLAN RULES
check-floorplan: $(CORE_OUT)/place.odb
	$(CORE_ENV) DATABASE=$(CORE_OUT)/place.odb openroad -no_init -exit scripts/check_floorplan.tcl

FORCE:
