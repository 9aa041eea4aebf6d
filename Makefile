# Okahandja-PRX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
BUILD ?= build
FLOW_BUILD ?= $(BUILD)/flow
STANDIN_DIR ?=
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

export THREADS FLOW_BUILD STANDIN_DIR
export TMPDIR := /tmp

.PHONY: all clean FORCE

all: place

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------
# Each stage reruns when the checksum of its inputs changes, so a fresh checkout over a kept build folder
# rebuilds nothing whose content is the same. A stamp file holds the checksum and is touched only on change.

.PHONY: synth floorplan scan pdn stitch spare gplace-ci place cts grt trunk route eco final timing-placed timing-cts doc-pads check-floorplan

STAMPS := $(FLOW_BUILD)/stamps

RTL := $(sort $(wildcard rtl/*.sv)) $(if $(STANDIN_DIR),$(sort $(wildcard $(STANDIN_DIR)/*.sv)))
SDC := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(SDC)

SYNTH_INPUTS := $(RTL) flow/synth.tcl flow/settings.tcl flow/abc_delay.script
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/pad_order.csv flow/pad_order.py $(FLOW_BUILD)/prx_chip.v
SCAN_INPUTS := $(FLOW_COMMON) flow/scan.tcl $(FLOW_BUILD)/2_floorplan.odb
PDN_INPUTS := $(FLOW_COMMON) flow/pdn.tcl $(FLOW_BUILD)/3_scan.odb
GPLACE_INPUTS := $(FLOW_COMMON) flow/gplace.tcl $(FLOW_BUILD)/4_pdn.odb
STITCH_INPUTS := $(FLOW_COMMON) flow/stitch.tcl $(FLOW_BUILD)/5_gplace.odb
SPARE_INPUTS := $(FLOW_COMMON) flow/spare.tcl $(FLOW_BUILD)/5_1_stitch.odb
DPLACE_INPUTS := $(FLOW_COMMON) flow/dplace.tcl $(FLOW_BUILD)/5_2_spare.odb
CTS_INPUTS := $(FLOW_COMMON) flow/cts.tcl $(FLOW_BUILD)/6_dplace.odb
GRT_INPUTS := $(FLOW_COMMON) flow/grt.tcl $(FLOW_BUILD)/7_cts.odb
TRUNK_INPUTS := $(FLOW_COMMON) flow/trunk.tcl flow/trunk_access.tcl $(FLOW_BUILD)/8_grt.odb
ROUTE_INPUTS := $(FLOW_COMMON) flow/route.tcl $(FLOW_BUILD)/8_1_trunk.odb
ECO_INPUTS := $(FLOW_COMMON) flow/eco.tcl $(FLOW_BUILD)/9_route.odb
FINAL_INPUTS := $(FLOW_COMMON) flow/final.tcl $(FLOW_BUILD)/9_1_eco.odb
TIMING_INPUTS := $(FLOW_COMMON) flow/timing.tcl $(FLOW_BUILD)/6_dplace.odb

# Write the checksum of the listed files, touching the stamp only when it differs
# Build files are named relative to the build folder and the rest relative to the checkout, so that a stage built in
# another checkout, or with the build folder given by another path, is reused when the contents are equal.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sed -e 's|  $(abspath $(FLOW_BUILD))/|  FLOW_BUILD/|' -e 's|  $(FLOW_BUILD)/|  FLOW_BUILD/|' \
		-e 's|  $(abspath $(BUILD))/|  BUILD/|' -e 's|  $(BUILD)/|  BUILD/|' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run one OpenROAD stage with its log
define openroad_stage
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -no_init -exit -threads $(THREADS) $(1) 2>&1 | tee $(FLOW_BUILD)/logs/$(2).log
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(STAMPS)/floorplan.sum: FORCE | $(FLOW_BUILD)/prx_chip.v
	$(call stamp,$(FLOORPLAN_INPUTS))
$(STAMPS)/scan.sum: FORCE | $(FLOW_BUILD)/2_floorplan.odb
	$(call stamp,$(SCAN_INPUTS))
$(STAMPS)/pdn.sum: FORCE | $(FLOW_BUILD)/3_scan.odb
	$(call stamp,$(PDN_INPUTS))
$(STAMPS)/gplace.sum: FORCE | $(FLOW_BUILD)/4_pdn.odb
	$(call stamp,$(GPLACE_INPUTS))
$(STAMPS)/stitch.sum: FORCE | $(FLOW_BUILD)/5_gplace.odb
	$(call stamp,$(STITCH_INPUTS))
$(STAMPS)/spare.sum: FORCE | $(FLOW_BUILD)/5_1_stitch.odb
	$(call stamp,$(SPARE_INPUTS))
$(STAMPS)/dplace.sum: FORCE | $(FLOW_BUILD)/5_2_spare.odb
	$(call stamp,$(DPLACE_INPUTS))
$(STAMPS)/cts.sum: FORCE | $(FLOW_BUILD)/6_dplace.odb
	$(call stamp,$(CTS_INPUTS))
$(STAMPS)/grt.sum: FORCE | $(FLOW_BUILD)/7_cts.odb
	$(call stamp,$(GRT_INPUTS))
$(STAMPS)/trunk.sum: FORCE | $(FLOW_BUILD)/8_grt.odb
	$(call stamp,$(TRUNK_INPUTS))
$(STAMPS)/route.sum: FORCE | $(FLOW_BUILD)/8_1_trunk.odb
	$(call stamp,$(ROUTE_INPUTS))
$(STAMPS)/eco.sum: FORCE | $(FLOW_BUILD)/9_route.odb
	$(call stamp,$(ECO_INPUTS))
$(STAMPS)/final.sum: FORCE | $(FLOW_BUILD)/9_1_eco.odb
	$(call stamp,$(FINAL_INPUTS))
$(STAMPS)/timing.sum: FORCE | $(FLOW_BUILD)/6_dplace.odb
	$(call stamp,$(TIMING_INPUTS))

$(FLOW_BUILD)/prx_chip.v: $(STAMPS)/synth.sum
	@mkdir -p $(FLOW_BUILD)/logs
	$(YOSYS) -q -c flow/synth.tcl -l $(FLOW_BUILD)/logs/1_synth.log > /dev/null
	@cat $(FLOW_BUILD)/reports/synth_sources.txt

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call openroad_stage,flow/floorplan.tcl,2_floorplan)

$(FLOW_BUILD)/3_scan.odb: $(STAMPS)/scan.sum
	$(call openroad_stage,flow/scan.tcl,3_scan)

$(FLOW_BUILD)/4_pdn.odb: $(STAMPS)/pdn.sum
	$(call openroad_stage,flow/pdn.tcl,4_pdn)

$(FLOW_BUILD)/5_gplace.odb: $(STAMPS)/gplace.sum
	$(call openroad_stage,flow/gplace.tcl,5_gplace)

$(FLOW_BUILD)/5_1_stitch.odb: $(STAMPS)/stitch.sum
	$(call openroad_stage,flow/stitch.tcl,5_1_stitch)

# Spare cell clusters, placed between global and detailed placement
$(FLOW_BUILD)/5_2_spare.odb: $(STAMPS)/spare.sum
	$(call openroad_stage,flow/spare.tcl,5_2_spare)

$(FLOW_BUILD)/6_dplace.odb: $(STAMPS)/dplace.sum
	$(call openroad_stage,flow/dplace.tcl,6_dplace)

$(FLOW_BUILD)/7_cts.odb: $(STAMPS)/cts.sum
	$(call openroad_stage,flow/cts.tcl,7_cts)

$(FLOW_BUILD)/8_grt.odb: $(STAMPS)/grt.sum
	$(call openroad_stage,flow/grt.tcl,8_grt)

# The clock trunk drawn on its rule and fixed before the signal route
$(FLOW_BUILD)/8_1_trunk.odb: $(STAMPS)/trunk.sum
	$(call openroad_stage,flow/trunk.tcl,8_1_trunk)

$(FLOW_BUILD)/9_route.odb: $(STAMPS)/route.sum
	$(call openroad_stage,flow/route.tcl,9_route)

# ECO on the routed database, against the sign-off command's own extraction of it
ECO_RC := $(BUILD)/signoff/eco_parasitics
export ECO_SPEF_DIR := $(ECO_RC)/parasitics
# The extraction's verdict is read at sign-off, against the pending rows of the final layout; here only its SPEF
# files are needed, and the stage stops if any is missing.
$(FLOW_BUILD)/9_1_eco.odb: $(STAMPS)/eco.sum
	-signoff run signoff/prx_chip.toml --only parasitics -D odb=$(FLOW_BUILD)/9_route.odb --out $(ECO_RC) -j $(THREADS) \
		> $(FLOW_BUILD)/logs/9_1_eco_parasitics.log 2>&1
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
		[ -s $(ECO_SPEF_DIR)/$$corner.spef ] || { tail -5 $(FLOW_BUILD)/logs/9_1_eco_parasitics.log; echo "eco: no $$corner extraction"; exit 1; }; \
	done
	$(call openroad_stage,flow/eco.tcl,9_1_eco)

$(FLOW_BUILD)/final/prx_chip.odb: $(STAMPS)/final.sum
	$(call openroad_stage,flow/final.tcl,10_final)

# Slow corner in every mode, main mode first, then hold at the fast corner
TIMING_RUNS := func:slow_1p08V_125C shift:slow_1p08V_125C capture:slow_1p08V_125C \
	func:fast_1p32V_m40C shift:fast_1p32V_m40C capture:fast_1p32V_m40C

$(FLOW_BUILD)/reports/timing_placed.csv: $(STAMPS)/timing.sum
	@for run in $(TIMING_RUNS); do \
		mode=$${run%%:*}; corner=$${run##*:}; \
		TIMING_MODE=$$mode TIMING_CORNER=$$corner $(OPENROAD) -no_init -exit -threads $(THREADS) flow/timing.tcl \
			> $(FLOW_BUILD)/logs/timing_placed_$${mode}_$${corner}.log 2>&1 || exit 1; \
		echo "timing-placed: $$mode $$corner"; \
	done
	@head -1 $(FLOW_BUILD)/reports/timing_placed_func_slow_1p08V_125C.csv > $@.new
	@for run in $(TIMING_RUNS); do tail -n +2 $(FLOW_BUILD)/reports/timing_placed_$${run%%:*}_$${run##*:}.csv >> $@.new; done
	@mv $@.new $@
	@column -s, -t $@

# Timing after the tree, clocks propagated
$(FLOW_BUILD)/reports/timing_cts.csv: $(FLOW_BUILD)/7_cts.odb flow/timing.tcl $(FLOW_COMMON)
	@for run in $(TIMING_RUNS); do \
		mode=$${run%%:*}; corner=$${run##*:}; \
		TIMING_STAGE=7_cts TIMING_LABEL=cts TIMING_MODE=$$mode TIMING_CORNER=$$corner $(OPENROAD) -no_init -exit -threads $(THREADS) flow/timing.tcl \
			> $(FLOW_BUILD)/logs/timing_cts_$${mode}_$${corner}.log 2>&1 || exit 1; \
		echo "timing-cts: $$mode $$corner"; \
	done
	@head -1 $(FLOW_BUILD)/reports/timing_cts_func_slow_1p08V_125C.csv > $@.new
	@for run in $(TIMING_RUNS); do tail -n +2 $(FLOW_BUILD)/reports/timing_cts_$${run%%:*}_$${run##*:}.csv >> $@.new; done
	@mv $@.new $@
	@column -s, -t $@

synth: $(FLOW_BUILD)/prx_chip.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
stitch: $(FLOW_BUILD)/5_1_stitch.odb
spare: $(FLOW_BUILD)/5_2_spare.odb
place: $(FLOW_BUILD)/6_dplace.odb
cts: $(FLOW_BUILD)/7_cts.odb
grt: $(FLOW_BUILD)/8_grt.odb
trunk: $(FLOW_BUILD)/8_1_trunk.odb
route: $(FLOW_BUILD)/9_route.odb
eco: $(FLOW_BUILD)/9_1_eco.odb
final: $(FLOW_BUILD)/final/prx_chip.odb
timing-placed: $(FLOW_BUILD)/reports/timing_placed.csv
timing-cts: $(FLOW_BUILD)/reports/timing_cts.csv

# CI: the flow through global placement, each mode's constraints, then the floorplan and scan targets
gplace-ci: $(FLOW_BUILD)/5_gplace.odb check-modes check-floorplan

.PHONY: check-modes
check-modes: $(FLOW_BUILD)/4_pdn.odb
	@for mode in func shift capture; do \
		CHECK_MODE=$$mode $(OPENROAD) -no_init -exit -threads $(THREADS) flow/check_mode.tcl \
			> $(FLOW_BUILD)/logs/check_mode_$$mode.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/check_mode_$$mode.log; exit 1; }; \
		tail -1 $(FLOW_BUILD)/logs/check_mode_$$mode.log; \
	done

check-floorplan: $(FLOW_BUILD)/5_gplace.odb
	$(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/reports/5_gplace.json

# GDS: the kit's layouts over the routed DEF, then the seal ring and metal fill
# The seal ring and fill go into the top cell alone, as the layout checks allow. filler.py's Activ and GatPoly step
# does not finish on this die, so it fills the metals only, and flow/fill_frontend.py tiles Activ and GatPoly.
# filler.py's fixed grid leaves the core's metal density under 25% (r12), so flow/fill_metal.py fills the low windows.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SRAM_NAMES := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_io/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
	$(foreach name,$(SRAM_NAMES),$(KIT)/sg13g2_sram/lef/$(name).lef)
GDS_LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
	$(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
	$(foreach name,$(SRAM_NAMES),$(KIT)/sg13g2_sram/gds/$(name).gds)
FINAL := $(FLOW_BUILD)/final
DIE_UM := 2585.0

# Draw one final folder's GDS: the kit's layouts over its DEF, the seal ring, then the fill
define draw_gds
	klayout -zz -r flow/gds.py -rd design=prx_chip -rd in_def=$(1)/prx_chip.def -rd out_gds=$(1)/prx_chip_cells.gds \
		-rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_LAYOUTS)" \
		2>&1 | tee $(2)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$(DIE_UM) -rd height=$(DIE_UM) -rd input=$(1)/prx_chip_cells.gds -rd output=$(1)/prx_chip_sealed.gds \
		2>&1 | tee -a $(2)
	klayout -zz -r flow/fill_frontend.py -rd input=$(1)/prx_chip_sealed.gds -rd output=$(1)/prx_chip_frontend.gds \
		-rd top=prx_chip -rd threads=$(THREADS) 2>&1 | tee -a $(2)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
		-rd output_file=$(1)/prx_chip_metal.gds -rd no_activ $(1)/prx_chip_frontend.gds 2>&1 | tee -a $(2)
	klayout -zz -r flow/fill_metal.py -rd input=$(1)/prx_chip_metal.gds -rd output=$(1)/prx_chip.gds \
		-rd top=prx_chip -rd threads=$(THREADS) 2>&1 | tee -a $(2)
endef

# The GDS is drawn again when the DEF or a drawing script changes in content; the fill's tiling repeats byte for byte
# only at the same THREADS.
GDS_SCRIPTS := flow/gds.py flow/fill_frontend.py flow/fill_metal.py

.PHONY: gds
gds: $(FINAL)/prx_chip.gds
$(STAMPS)/gds.sum: FORCE | $(FINAL)/prx_chip.odb
	$(call stamp,$(GDS_SCRIPTS) $(FINAL)/prx_chip.def)
$(FINAL)/prx_chip.gds: $(STAMPS)/gds.sum
	$(call draw_gds,$(FINAL),$(FLOW_BUILD)/logs/11_gds.log)

# Hand-off views, each kind and corner in a session of its own
# The views start from a finished final folder and never from the stage chain: a checksum of the final files stands in
# for $(RELEASE_FINAL)/prx_chip.odb, whose stamp would otherwise rerun every stage behind it. Run `make gds` first.
VIEWS := $(FLOW_BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift capture
VIEW_FINAL := prx_chip.odb prx_chip.gds prx_chip.v prx_chip_power.v
RELEASE_FINAL ?= $(FINAL)
VIEW_SIGNOFF ?= $(BUILD)/signoff/full
VIEW_CONSTRAINTS ?= constraints
export VIEW_CONSTRAINTS

# The sign-off command, and the flow since r17, time with the flow platform's copy of the kit's cell Liberty (revision
# 0.1.3); the kit's own (0.1.4) read r12's slow func setup slack as -1.544 ns against -1.351 ns. The models and the
# read-back take the same copy, so that they time the cells the sign-off timed.
VIEW_CELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export VIEW_CELL_LIBS

# Stop unless the sign-off run named a file's checksum among its inputs
define signoff_input
	@grep -q "$$(sha256sum < $(1) | cut -c1-64)" $(VIEW_SIGNOFF)/report.json \
		|| { echo "views: the sign-off run in $(VIEW_SIGNOFF) did not read $(1)"; exit 1; }
endef

define view_session
	@mkdir -p $(VIEWS) $(FLOW_BUILD)/logs
	$(1) VIEWS_DIR=$(VIEWS) VIEW_SOURCE=$(RELEASE_FINAL) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/views.tcl \
		> $(FLOW_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(2).log; exit 1; }
	@grep '^Views:' $(FLOW_BUILD)/logs/$(2).log
endef

.PHONY: views lef liberty spef sdc netlist views-check check-pad-order
lef: $(VIEWS)/prx_chip.lef
liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/prx_chip_$(corner).lib)
spef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/prx_chip_$(corner).spef)
sdc: $(foreach mode,$(VIEW_MODES),$(VIEWS)/prx_chip_$(mode).sdc)
netlist: $(VIEWS)/prx_chip.v $(VIEWS)/prx_chip_power.v
views: $(VIEWS)/prx_chip.gds lef liberty spef sdc netlist

$(VIEWS)/final.sum: FORCE
	@mkdir -p $(VIEWS)
	@for file in $(VIEW_FINAL); do \
		[ -s $(RELEASE_FINAL)/$$file ] || { echo "views: $(RELEASE_FINAL)/$$file is missing, run make gds first"; exit 1; }; \
	done
	@cd $(RELEASE_FINAL) && sha256sum $(VIEW_FINAL) > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: final layout changed"; fi

$(VIEWS)/prx_chip.gds $(VIEWS)/prx_chip.v $(VIEWS)/prx_chip_power.v: $(VIEWS)/%: $(VIEWS)/final.sum
	cp $(RELEASE_FINAL)/$* $@

$(VIEWS)/prx_chip.lef: $(VIEWS)/final.sum flow/views.tcl
	$(call view_session,VIEW=lef,view_lef)

# SPEF is the sign-off command's own extraction, copied only when that run timed this very database
$(VIEWS)/prx_chip_%.spef: $(VIEWS)/final.sum
	@[ -s $(VIEW_SIGNOFF)/parasitics/$*.spef ] || { echo "views: no sign-off extraction in $(VIEW_SIGNOFF), run make signoff first"; exit 1; }
	$(call signoff_input,$(RELEASE_FINAL)/prx_chip.odb)
	cp $(VIEW_SIGNOFF)/parasitics/$*.spef $@
	@echo "views: SPEF $* copied from the sign-off extraction"

# Liberty and SDC come from the constraints that the sign-off run read, which VIEW_CONSTRAINTS can name for an older run
$(VIEWS)/prx_chip_%.lib: $(VIEWS)/prx_chip_%.spef flow/views.tcl $(wildcard $(VIEW_CONSTRAINTS)/*.sdc)
	$(call signoff_input,$(VIEW_CONSTRAINTS)/prx_chip_func.sdc)
	$(call view_session,VIEW=liberty VIEW_CORNER=$*,view_liberty_$*)

$(VIEWS)/prx_chip_%.sdc: $(VIEWS)/final.sum flow/views.tcl $(wildcard $(VIEW_CONSTRAINTS)/*.sdc)
	$(call signoff_input,$(VIEW_CONSTRAINTS)/prx_chip_$*.sdc)
	$(call view_session,VIEW=sdc VIEW_MODE=$*,view_sdc_$*)

# Read-back of every view in the tools of integration, with timing at the slow and fast corners against sign-off
VIEW_CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
STA ?= sta
READBACK := VIEWS_DIR=$(VIEWS) SIGNOFF_RUN=$(VIEW_SIGNOFF) READBACK_CELL_LIBS=$(VIEW_CELL_LIBS)

define readback_session
	@mkdir -p $(FLOW_BUILD)/logs
	$(READBACK) $(1) -no_init -exit scripts/views_readback.tcl > $(FLOW_BUILD)/logs/$(2).log 2>&1 \
		|| { grep '^Read-back' $(FLOW_BUILD)/logs/$(2).log || tail -20 $(FLOW_BUILD)/logs/$(2).log; exit 1; }
	@grep '^Read-back' $(FLOW_BUILD)/logs/$(2).log
endef

views-check:
	@rm -rf $(VIEWS)/readback
	$(call readback_session,READBACK_STEP=lef $(OPENROAD),readback_lef)
	$(call readback_session,READBACK_STEP=netlist READBACK_NETLIST=$(VIEWS)/prx_chip.v $(OPENROAD),readback_netlist)
	$(call readback_session,READBACK_STEP=netlist READBACK_NETLIST=$(VIEWS)/prx_chip_power.v $(OPENROAD),readback_netlist_power)
	@for corner in $(VIEW_CORNERS); do \
		$(READBACK) READBACK_STEP=liberty READBACK_CORNER=$$corner $(STA) -no_init -exit scripts/views_readback.tcl \
			> $(FLOW_BUILD)/logs/readback_liberty_$$corner.log 2>&1; status=$$?; \
		grep '^Read-back' $(FLOW_BUILD)/logs/readback_liberty_$$corner.log || tail -20 $(FLOW_BUILD)/logs/readback_liberty_$$corner.log; \
		[ $$status -eq 0 ] || exit 1; \
	done
	@printf '%s\n' $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(mode):$(corner))) \
		| xargs -P $(THREADS) -I{} sh -c 'run={}; READBACK_STEP=timing READBACK_MODE=$${run%%:*} READBACK_CORNER=$${run##*:} \
			$(READBACK) $(STA) -no_init -exit scripts/views_readback.tcl > $(FLOW_BUILD)/logs/readback_$${run%%:*}_$${run##*:}.log 2>&1'; \
		status=$$?; \
		grep -h '^Read-back' $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(FLOW_BUILD)/logs/readback_$(mode)_$(corner).log)); \
		exit $$status
	$(PYTHON) scripts/release_manifest.py --views $(VIEWS) --readback $(VIEWS)/readback --out $(VIEWS)/release_manifest.rst

# Pad order of the GDS against the table
check-pad-order: $(VIEWS)/prx_chip.gds
	$(PYTHON) scripts/check_pad_order_gds.py --self-test
	$(PYTHON) scripts/check_pad_order_gds.py --gds $(VIEWS)/prx_chip.gds --table flow/pad_order.csv

# Picture of the placed chip
.PHONY: image-placed
image-placed: doc/images/placed.png
doc/images/placed.png: $(FLOW_BUILD)/6_dplace.odb flow/export_boxes.tcl flow/layout_image.py
	@mkdir -p $(@D)
	EXPORT_ODB=$(FLOW_BUILD)/6_dplace.odb EXPORT_BOXES=$(FLOW_BUILD)/6_dplace.boxes \
		$(OPENROAD) -no_init -exit flow/export_boxes.tcl > $(FLOW_BUILD)/logs/export_boxes.log 2>&1
	klayout -zz -rd boxes=$(FLOW_BUILD)/6_dplace.boxes -rd png=$(FLOW_BUILD)/placed.png -rd size=700 -r flow/layout_image.py
	cp $(FLOW_BUILD)/placed.png $@

# Picture of the spare clusters on the final layout, in red over the other cells
.PHONY: image-spares
image-spares:
	@mkdir -p doc/images $(FLOW_BUILD)/logs
	EXPORT_ODB=$(RELEASE_FINAL)/prx_chip.odb EXPORT_BOXES=$(FLOW_BUILD)/final_spares.boxes \
		$(OPENROAD) -no_init -exit flow/export_boxes.tcl > $(FLOW_BUILD)/logs/export_spares.log 2>&1
	klayout -zz -rd boxes=$(FLOW_BUILD)/final_spares.boxes -rd png=$(FLOW_BUILD)/spares.png -rd size=700 -r flow/layout_image.py
	cp $(FLOW_BUILD)/spares.png doc/images/spares.png

# Picture of the routed chip, from the GDS
.PHONY: image-routed image-trunk
image-routed: doc/images/routed.png
doc/images/routed.png: $(RELEASE_FINAL)/prx_chip.gds flow/routed_image.py
	@mkdir -p $(@D)
	klayout -zz -rd gds=$(RELEASE_FINAL)/prx_chip.gds -rd png=$(FLOW_BUILD)/routed.png -rd size=700 -r flow/routed_image.py
	cp $(FLOW_BUILD)/routed.png $@

# The foot of the core_clk trunk: the last trunk buffer, the balance buffers and the tap net's Metal3 and Metal4
image-trunk: doc/images/trunk.png
doc/images/trunk.png: $(RELEASE_FINAL)/prx_chip.gds flow/routed_image.py
	klayout -zz -rd gds=$(RELEASE_FINAL)/prx_chip.gds -rd png=$(FLOW_BUILD)/trunk.png -rd size=700 -rd box=1282,1292,1330,1348 \
		-rd layers=Metal2,Metal3,Metal4 -r flow/routed_image.py
	cp $(FLOW_BUILD)/trunk.png $@

# Pad order document, generated from the table
doc-pads: doc/pad_order.rst
doc/pad_order.rst: flow/pad_order.csv flow/pad_order.py
	$(PYTHON) flow/pad_order.py flow/pad_order.csv --rst $@

FORCE:

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Every check of the sign-off command on the finished layout, then the project's own checks

.PHONY: signoff release-1-4-rtl power-breakdown
SIDE_THREADS ?= 4
# SIGNOFF_RECORD=--record makes the whole run write its figures to runs/signoff.csv, for a run that renews the record
SIGNOFF_RECORD ?=
# The second run takes power and IR around an estimator pass, which the EM check reads beside the peak window, with
# that window's own power bound. The third compares release 1.4's RTL with release 2.0's synthesized netlist.
# The three runs are independent and run side by side, the estimator window's and the comparison's on fewer cores.
signoff: $(FINAL)/prx_chip.gds
	@status=0; \
	signoff run signoff/prx_chip_est.toml --only bench,placement,power,ir,goals -D window=est \
		--out $(BUILD)/signoff/est -j $(SIDE_THREADS) > $(BUILD)/signoff_est.log 2>&1 & est=$$!; \
	$(MAKE) release-1-4-rtl THREADS=$(SIDE_THREADS) > $(BUILD)/signoff_release_1_4.log 2>&1 & compare=$$!; \
	signoff run signoff/prx_chip.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/full -j $(THREADS) || status=1; \
	wait $$est || status=1; tail -n 12 $(BUILD)/signoff_est.log; \
	wait $$compare || status=1; tail -n 12 $(BUILD)/signoff_release_1_4.log; \
	$(MAKE) power-breakdown || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) scan-hold || status=1; \
	$(MAKE) gate-skew || status=1; \
	exit $$status

# Release 2.0 must load every register in every cycle in which release 1.4 loads it. Release 2.0's own equivalence
# check cannot show that, since a too narrow enable is in its RTL and its netlist alike, so the sign-off command's RTL
# comparison runs once more with release 1.4's RTL, taken from its commit. The synthesized netlist is read from the
# floorplan's database, which holds it before scan.
RELEASE_1_4 := be4e637
RELEASE_1_4_DIR := $(BUILD)/release_1_4
release-1-4-rtl: $(FLOW_BUILD)/2_floorplan.odb
	@rm -rf $(RELEASE_1_4_DIR) && mkdir -p $(RELEASE_1_4_DIR)
	git archive $(RELEASE_1_4) rtl | tar -x -C $(RELEASE_1_4_DIR)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RELEASE_1_4_DIR) -i $(CURDIR)/tests/lockstep/release_1_4_repairs.patch
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
		json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(RELEASE_1_4_DIR)
	signoff run signoff/prx_chip_r14.toml --only rtl -D design=$(RELEASE_1_4_DIR)/design.json \
		-D odb=$(FLOW_BUILD)/2_floorplan.odb --out $(BUILD)/signoff/release_1_4_rtl -j $(THREADS)

# Peak power by unit and group in both windows, from the two sign-off runs
power-breakdown:
	@mkdir -p $(BUILD)/power
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff/full --out $(BUILD)/power/fft
	$(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff/est --out $(BUILD)/power/est
	$(PYTHON) scripts/power_breakdown.py --compare runs/power/r39_fft $(BUILD)/power/fft
	$(PYTHON) scripts/power_breakdown.py --compare runs/power/r39_est $(BUILD)/power/est

# ---------------------------------------------------------------------------
# Lockstep comparison with release 1.4
# ---------------------------------------------------------------------------
# Every chip and unit bench case with release 1.4 beside release 2.0, every register compared after every core edge

LOCKSTEP_THREADS ?= 4

.PHONY: lockstep lockstep-selftest
lockstep:
	$(PYTHON) tests/lockstep/run.py --build $(BUILD)/lockstep --threads $(LOCKSTEP_THREADS)

# Damaged inputs and two mutants in copies of rtl/, each of which must fail
lockstep-selftest:
	$(PYTHON) tests/lockstep/run.py --build $(BUILD)/lockstep_selftest --threads $(LOCKSTEP_THREADS) --self-test

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

.PHONY: ci ci-units ci-function ci-chip-runs ci-early
ci:
	bash scripts/run_ci.sh

# Unit testbenches, then the chip bench's own self-test on damaged cases
ci-units:
	@for script in tests/unit/*/run.sh; do echo "ci-units: $$script"; bash $$script || exit 1; done
	bash tests/run_bench.sh --self-test

# Sources, chip bench, coverage and mutants, judged by the sign-off command
ci-function:
	$(SIGNOFF) run signoff/prx_chip.toml --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/ci_function -j $(SIGNOFF_CORES)

# Chip bench runs beyond the sign-off command's 12, on the RTL
ci-chip-runs:
	bash tests/run_bench.sh $$(sed -n 's/^+test=//p' tests/bench_extra_runs.txt)

# Constraints on the placed chip once its chains are stitched, so that the scan-path exceptions match paths
ci-early: $(FLOW_BUILD)/5_1_stitch.odb
	$(SIGNOFF) run signoff/prx_chip.toml --early $(FLOW_BUILD)/5_1_stitch.odb \
		--out $(BUILD)/signoff/ci_early -j $(SIGNOFF_CORES)

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------

clean:
	rm -rf $(FLOW_BUILD)

# ---------------------------------------------------------------------------
# Project checks
# ---------------------------------------------------------------------------
# The checks that the sign-off command does not make, on the final layout, and their self-tests on planted faults.
# Every check runs even when an earlier one fails, and the target fails if any did.

OWN_THREADS ?= 2
OWN_FINAL ?= $(RELEASE_FINAL)/prx_chip.odb
OWN_CHAINS ?= $(FLOW_BUILD)/reports/5_1_stitch_chains.txt
OWN_CHAIN_ORDER ?= $(FLOW_BUILD)/reports/5_1_stitch_order.txt
OWN_SPARE_PLAN ?= $(FLOW_BUILD)/reports/5_2_spare_plan.csv
OWN_SIGNOFF ?= $(BUILD)/signoff/full
OWN_EM_RUNS ?= fft=$(OWN_SIGNOFF) est=$(BUILD)/signoff/est
OWN_GDS ?= $(RELEASE_FINAL)/prx_chip.gds
OWN_DEF ?= $(RELEASE_FINAL)/prx_chip.def

export OWN_THREADS

OWN_CHECKS := \
	"reset states|scripts/check_reset_x.py --rtl --netlist $(OWN_FINAL)" \
	"scan shift|scripts/check_scan_shift.py --netlist $(OWN_FINAL) --chains $(OWN_CHAINS)" \
	"supply EM|scripts/check_em.py $(OWN_EM_RUNS) --db $(OWN_FINAL)" \
	"clock insertion|scripts/check_clock_insertion.py --db $(OWN_FINAL) --signoff $(OWN_SIGNOFF)" \
	"trunk width|scripts/check_trunk_width.py --db $(OWN_FINAL)" \
	"spare cells|scripts/check_spares.py --db $(OWN_FINAL) --plan $(OWN_SPARE_PLAN) --chains $(OWN_CHAIN_ORDER)" \
	"periphery drc|scripts/check_periphery_drc.py --gds $(OWN_GDS) --def $(OWN_DEF) --run-dir $(BUILD)/own/periphery_drc --threads $(THREADS)"

OWN_SELF_TESTS := \
	"reset states|scripts/check_reset_x.py --self-test" \
	"scan shift|scripts/check_scan_shift.py --self-test" \
	"supply EM|scripts/check_em.py --self-test" \
	"clock insertion|scripts/check_clock_insertion.py --self-test" \
	"trunk width|scripts/check_trunk_width.py --self-test" \
	"spare cells|scripts/check_spares.py --self-test" \
	"masks|scripts/check_masks.py --self-test" \
	"periphery drc|scripts/check_periphery_drc.py --self-test" \
	"power breakdown|scripts/power_breakdown.py --self-test"

# Run each entry of a list, then print the tally and fail on any miss
define own_run
	@passed=0; failed=0; missed=""; \
	for entry in $(1); do \
		name=$${entry%%|*}; \
		echo "$(2): $$name"; \
		if $(PYTHON) $${entry#*|}; then passed=$$((passed + 1)); else failed=$$((failed + 1)); missed="$$missed, $$name"; fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed$${missed:+ ($${missed#, })}"; \
	[ $$failed -eq 0 ]
endef

# Hold of each scan chain's first flop and scan-out pad in shift, on the sign-off extraction
SCAN_HOLD_CORNERS := fast_1p32V_m40C slow_1p08V_125C

.PHONY: scan-hold
scan-hold:
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@for corner in $(SCAN_HOLD_CORNERS); do \
		log=$(FLOW_BUILD)/logs/scan_hold_$$corner.log; \
		SCAN_HOLD_DB=$(OWN_FINAL) SCAN_HOLD_CHAINS=$(OWN_CHAINS) SCAN_HOLD_SPEF_DIR=$(OWN_SIGNOFF)/parasitics \
			SCAN_HOLD_CORNER=$$corner SCAN_HOLD_REPORT=$(FLOW_BUILD)/reports/scan_hold_$$corner.csv \
			$(OPENROAD) -no_init -exit -threads $(OWN_THREADS) scripts/report_scan_hold.tcl > $$log 2>&1 \
			|| { grep "^scan hold\|rror" $$log | tail -20; exit 1; }; \
		tail -1 $$log; \
	done

# Skew across each clock gate's boundary on the sign-off extraction, at the slow and fast corners
GATE_SKEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: gate-skew
gate-skew:
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@for corner in $(GATE_SKEW_CORNERS); do \
		log=$(FLOW_BUILD)/logs/gate_skew_$$corner.log; \
		GATE_SKEW_DB=$(OWN_FINAL) GATE_SKEW_SPEF_DIR=$(OWN_SIGNOFF)/parasitics GATE_SKEW_CORNER=$$corner \
			GATE_SKEW_REPORT=$(FLOW_BUILD)/reports/final_gate_boundaries_$$corner.csv \
			$(OPENROAD) -no_init -exit -threads $(OWN_THREADS) flow/gate_skew.tcl > $$log 2>&1 \
			|| { grep "^Gate boundary\|rror" $$log | tail -20; exit 1; }; \
		grep -c "^Gate boundary: u_" $$log | xargs echo "gate-skew: $$corner, gates reported:"; \
	done

# Spare cell map for a metal-only ECO, from a finished final database; it starts no stage
.PHONY: spare-map
SPARE_MAP_RUN ?=
spare-map:
	$(PYTHON) scripts/check_spares.py --db $(OWN_FINAL) --plan $(OWN_SPARE_PLAN) --chains $(OWN_CHAIN_ORDER) --map doc/spare_map.csv \
		--run "$(SPARE_MAP_RUN)"

# Router access to every spare output on a scratch copy of the final database, which is read and never written
SPARE_ACCESS := $(BUILD)/own/spare_access
.PHONY: spare-access
spare-access:
	@mkdir -p $(SPARE_ACCESS)
	TRIAL_DB=$(OWN_FINAL) TRIAL_DIR=$(SPARE_ACCESS) $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/spare_access_trial.tcl \
		> $(SPARE_ACCESS)/trial.log 2>&1; status=$$?; grep "^Trial" $(SPARE_ACCESS)/trial.log || tail -5 $(SPARE_ACCESS)/trial.log; exit $$status

.PHONY: own-checks own-checks-selftest
own-checks:
	$(call own_run,$(OWN_CHECKS),own-checks)

own-checks-selftest:
	$(call own_run,$(OWN_SELF_TESTS),own-checks-selftest)
