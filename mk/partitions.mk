# Partition flows: normalizer and merge

PARTITION_THREADS := 8

# Synthesis runs at a fixed thread count, which its stamp records, so that a back-end run at another count
# does not synthesize again
PARTITION_SYNTH_THREADS := 4
PARTITION_CORNERS := SS TT FF

# The platform overwrites DONT_USE_CELLS, so the whole list goes on make's command line.
# DFFHQx4 has no scan twin.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PARTITION_RTL_normalizer := $(sort $(wildcard rtl/normalizer/*.v)) rtl/common/reset_sync.v rtl/common/sync_2ff.v \
	rtl/common/clock_gate.v rtl/common/sram_128x64.v
PARTITION_RTL_merge := $(sort $(wildcard rtl/merge/*.v)) rtl/common/reset_sync.v rtl/common/sync_2ff.v \
	rtl/common/clock_gate.v

PARTITION_COMMON := flow/common/setup.tcl flow/common/geometry.tcl

# Stream-out views: the kit's layers, the three threshold flavours and the register file's abstract
PARTITION_PLATFORM := $(FLOW_HOME)/platforms/asap7
PARTITION_LEFS := $(PARTITION_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PARTITION_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PARTITION_PLATFORM)/lef/fakeregfile_128x64.lef
PARTITION_GDS := $(foreach vt,R L SL,$(PARTITION_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_GDS_INPUTS := $(PARTITION_PLATFORM)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py

.PHONY: FORCE
FORCE:

# A stamp changes only with the content of its inputs, so a stage reruns on an edit and not on a touch
define partition_stamp
	@mkdir -p $(@D)
	@( cat $(1); echo '$(2)' ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# One OpenROAD stage: the level, its script and any further settings, logged by target name
define partition_stage
	@mkdir -p build/$(1)/logs
	set -o pipefail; $(3) LEVEL=$(1) NUM_CORES=$(PARTITION_THREADS) openroad -no_init -no_splash -exit \
		-threads $(PARTITION_THREADS) $(2) 2>&1 | tee build/$(1)/logs/$(notdir $(basename $@)).log
endef

define partition_rules
$(1)_BUILD := build/$(1)
$(1)_ORFS_RESULTS := build/$(1)/orfs/results/asap7/$(1)/base
$(1)_SDC := sdc/$(1)_func.sdc sdc/$(1)_shift.sdc sdc/$(1)_ports.sdc
$(1)_BACKEND := flow/common/corners.tcl flow/common/clock_balance.tcl flow/$(1)/settings.tcl flow/$(1)/backend.tcl sdc/$(1)_flow.sdc $$($(1)_SDC) $(PARTITION_COMMON)
$(1)_SYNTH_VARS := NUM_CORES=$(PARTITION_SYNTH_THREADS) DONT_USE_CELLS="$(PARTITION_DONT_USE)" PROJECT_ROOT=.

.PHONY: synth-$(1) floorplan-$(1) place-$(1) repair-$(1) timing-$(1) views-$(1) image-$(1) early-$(1) \
	cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) image-routed-$(1) signoff-$(1) early-views-$(1)

# Synthesis through ORFS. Yosys names the nets of a function's result after its source file, so the RTL is
# read by paths from the checkout's root: with absolute paths the names, and with them the layout, would
# depend on where the checkout lies.
build/$(1)/stamps/synth.sha: FORCE
	$$(call partition_stamp,$(PARTITION_RTL_$(1)) flow/$(1)/config.mk $$($(1)_SDC),$$($(1)_SYNTH_VARS))

build/$(1)/1_synth.odb: build/$(1)/stamps/synth.sha
	@echo "$(1): synthesis"
	rm -rf build/$(1)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
		WORK_HOME=$(CURDIR)/build/$(1)/orfs FLOW_VARIANT=base $$($(1)_SYNTH_VARS) synth
	cp $$($(1)_ORFS_RESULTS)/1_synth.odb $$@
	cp $$($(1)_ORFS_RESULTS)/1_2_yosys.v build/$(1)/synth.v
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt

synth-$(1): build/$(1)/1_synth.odb

# Floorplan, macros, pins, taps, grid and scan swap
build/$(1)/stamps/2_1_floorplan.sha: FORCE
	$$(call partition_stamp,flow/$(1)/floorplan.tcl $(PARTITION_COMMON))
build/$(1)/2_1_floorplan.odb: build/$(1)/1_synth.odb build/$(1)/stamps/2_1_floorplan.sha
	$$(call partition_stage,$(1),flow/$(1)/floorplan.tcl)

build/$(1)/stamps/2_3_pins.sha: FORCE
	$$(call partition_stamp,flow/$(1)/pins.tcl flow/common/pins.tcl $(PARTITION_COMMON))
build/$(1)/2_3_pins.odb: build/$(1)/$(if $(filter normalizer,$(1)),2_2_macros,2_1_floorplan).odb build/$(1)/stamps/2_3_pins.sha
	$$(call partition_stage,$(1),flow/$(1)/pins.tcl)

build/$(1)/stamps/2_4_tapcell.sha: FORCE
	$$(call partition_stamp,flow/common/tapcell.tcl $(PARTITION_COMMON))
build/$(1)/2_4_tapcell.odb: build/$(1)/2_3_pins.odb build/$(1)/stamps/2_4_tapcell.sha
	$$(call partition_stage,$(1),flow/common/tapcell.tcl)

build/$(1)/stamps/2_5_pdn.sha: FORCE
	$$(call partition_stamp,flow/common/pdn.tcl $(wildcard flow/$(1)/pdn.tcl) $(PARTITION_COMMON))
build/$(1)/2_5_pdn.odb: build/$(1)/2_4_tapcell.odb build/$(1)/stamps/2_5_pdn.sha
	$$(call partition_stage,$(1),$(firstword $(wildcard flow/$(1)/pdn.tcl) flow/common/pdn.tcl))

build/$(1)/stamps/2_6_scan.sha: FORCE
	$$(call partition_stamp,flow/common/scan_swap.tcl flow/common/scan.tcl $(PARTITION_COMMON))
build/$(1)/2_6_scan.odb: build/$(1)/2_5_pdn.odb build/$(1)/stamps/2_6_scan.sha
	$$(call partition_stage,$(1),flow/common/scan_swap.tcl)

floorplan-$(1): build/$(1)/2_6_scan.odb

# Global placement, stitch and legalization, ending on the four placement checks
build/$(1)/stamps/3_1_place.sha: FORCE
	$$(call partition_stamp,flow/common/global_place.tcl flow/common/scan.tcl flow/common/checks.tcl flow/$(1)/settings.tcl $$($(1)_SDC) $(PARTITION_COMMON))
build/$(1)/3_1_place.odb: build/$(1)/2_6_scan.odb build/$(1)/stamps/3_1_place.sha
	$$(call partition_stage,$(1),flow/common/global_place.tcl)

place-$(1): build/$(1)/3_1_place.odb

# Placement repair
build/$(1)/stamps/3_2_repair.sha: FORCE
	$$(call partition_stamp,flow/common/repair.tcl flow/common/checks.tcl flow/$(1)/settings.tcl $$($(1)_SDC) $(PARTITION_COMMON))
build/$(1)/3_2_repair.odb: build/$(1)/3_1_place.odb build/$(1)/stamps/3_2_repair.sha
	$$(call partition_stage,$(1),flow/common/repair.tcl)

repair-$(1): build/$(1)/3_2_repair.odb

# Timing at SS, functional mode
build/$(1)/stamps/report.sha: FORCE
	$$(call partition_stamp,flow/common/report.tcl $$($(1)_SDC) $(PARTITION_COMMON))
build/$(1)/reports/summary.txt: build/$(1)/3_2_repair.odb build/$(1)/stamps/report.sha
	$$(call partition_stage,$(1),flow/common/report.tcl)

timing-$(1): build/$(1)/reports/summary.txt

# Layout picture
build/$(1)/stamps/image.sha: FORCE
	$$(call partition_stamp,flow/common/image.tcl $(PARTITION_COMMON))
runs/$(1)_placed.png: build/$(1)/3_2_repair.odb build/$(1)/stamps/image.sha
	$$(call partition_stage,$(1),flow/common/image.tcl,QT_QPA_PLATFORM=offscreen)

image-$(1): runs/$(1)_placed.png

# Clock tree, then setup and hold repair at SS and FF on it
build/$(1)/stamps/4_1_cts.sha: FORCE
	$$(call partition_stamp,flow/common/cts.tcl $$($(1)_BACKEND))
build/$(1)/4_1_cts.odb: build/$(1)/3_2_repair.odb build/$(1)/stamps/4_1_cts.sha
	$$(call partition_stage,$(1),flow/common/cts.tcl)

build/$(1)/stamps/4_2_cts_repair.sha: FORCE
	$$(call partition_stamp,flow/common/cts_repair.tcl flow/common/scan_restitch.tcl flow/common/restitch.tcl $$($(1)_BACKEND))
build/$(1)/4_2_cts_repair.odb: build/$(1)/4_1_cts.odb build/$(1)/stamps/4_2_cts_repair.sha
	$$(call partition_stage,$(1),flow/common/cts_repair.tcl)

cts-$(1): build/$(1)/4_2_cts_repair.odb

# Global route, detailed route, fill
build/$(1)/stamps/5_1_grt.sha: FORCE
	$$(call partition_stamp,flow/common/global_route.tcl $$($(1)_BACKEND))
build/$(1)/5_1_grt.odb: build/$(1)/4_2_cts_repair.odb build/$(1)/stamps/5_1_grt.sha
	$$(call partition_stage,$(1),flow/common/global_route.tcl)

build/$(1)/stamps/5_2_route.sha: FORCE
	$$(call partition_stamp,flow/common/detail_route.tcl flow/$(1)/backend.tcl $(PARTITION_COMMON))
build/$(1)/5_2_route.odb: build/$(1)/5_1_grt.odb build/$(1)/stamps/5_2_route.sha
	$$(call partition_stage,$(1),flow/common/detail_route.tcl)

build/$(1)/stamps/5_3_fill.sha: FORCE
	$$(call partition_stamp,flow/common/fill.tcl $(PARTITION_COMMON))
build/$(1)/5_3_fill.odb: build/$(1)/5_2_route.odb build/$(1)/stamps/5_3_fill.sha
	$$(call partition_stage,$(1),flow/common/fill.tcl)

route-$(1): build/$(1)/5_3_fill.odb

# Timing repair on the routed wires: extraction in a session of its own, then sizing for setup and buffers in front of the
# endpoints that miss hold or pass it narrowly, routed incrementally
build/$(1)/stamps/5_4_eco.sha: FORCE
	$$(call partition_stamp,flow/common/extract.tcl flow/common/route_eco.tcl $$($(1)_BACKEND))
build/$(1)/5_4_eco.odb: build/$(1)/5_3_fill.odb build/$(1)/stamps/5_4_eco.sha
	$$(call partition_stage,$(1),flow/common/extract.tcl,EXTRACT_FROM=5_3_fill)
	$$(call partition_stage,$(1),flow/common/route_eco.tcl)

eco-$(1): build/$(1)/5_4_eco.odb

# Final database, netlist, DEF and parasitics, then timing of each mode at SS and FF
build/$(1)/stamps/6_final.sha: FORCE
	$$(call partition_stamp,flow/common/final.tcl $(PARTITION_COMMON))
build/$(1)/6_final.odb: build/$(1)/5_4_eco.odb build/$(1)/stamps/6_final.sha
	$$(call partition_stage,$(1),flow/common/final.tcl,FINAL_FROM=5_4_eco)
build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef: build/$(1)/6_final.odb

build/$(1)/stamps/final_timing.sha: FORCE
	$$(call partition_stamp,flow/common/final_timing.tcl $$($(1)_BACKEND))
build/$(1)/reports/final_%.txt: build/$(1)/6_final.odb build/$(1)/stamps/final_timing.sha
	$$(call partition_stage,$(1),flow/common/final_timing.tcl,MODE=$$*)

# Stream out with KLayout. The register files have no layout of their own, so their cells stay empty.
build/$(1)/stamps/gds.sha: FORCE
	$$(call partition_stamp,$(PARTITION_GDS_INPUTS))
build/$(1)/6_final.gds: build/$(1)/6_final.odb build/$(1)/stamps/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PARTITION_PLATFORM)/KLayout/asap7.lyt \
		--output build/$(1)/klayout.lyt --lef-files $(PARTITION_LEFS) --reference-dir build/$(1)
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
		-rd in_files="$(PARTITION_GDS)" -rd seal_file= -rd out_file=$$@ -rd tech_file=build/$(1)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/logs/6_gds.log

gds-$(1): build/$(1)/6_final.gds

# Hand-off parasitics, each corner from its own extraction rules
build/$(1)/stamps/spef.sha: FORCE
	$$(call partition_stamp,flow/common/extract.tcl $(PARTITION_COMMON))
build/$(1)/6_final_%.spef: build/$(1)/6_final.odb build/$(1)/stamps/spef.sha
	$$(call partition_stage,$(1),flow/common/extract.tcl,EXTRACT_FROM=6_final EXTRACT_CORNER=$$*)

final-$(1): build/$(1)/reports/final_func.txt build/$(1)/reports/final_shift.txt build/$(1)/6_final.gds \
	$(foreach corner,$(HANDOFF_CORNERS),build/$(1)/6_final_$(corner).spef)

# Abstracts for the top from the routed database, one corner a session
build/$(1)/stamps/views.sha: FORCE
	$$(call partition_stamp,flow/common/views.tcl flow/common/corners.tcl $$($(1)_SDC) $(PARTITION_COMMON))
build/$(1)/views/$(1)_%.lib: build/$(1)/6_final.odb build/$(1)/stamps/views.sha
	$$(call partition_stage,$(1),flow/common/views.tcl,CORNER=$$*)
build/$(1)/views/$(1).lef: build/$(1)/views/$(1)_SS.lib

views-$(1): $(foreach corner,$(PARTITION_CORNERS),build/$(1)/views/$(1)_$(corner).lib) build/$(1)/views/$(1).lef

# Early abstracts from the global routes, with parasitics estimated from them, so that the top can be
# placed while the partition is routed in detail. Their layout abstract blocks what the routed one does.
build/$(1)/views_early/$(1)_%.lib: build/$(1)/5_1_grt.odb build/$(1)/stamps/views.sha
	$$(call partition_stage,$(1),flow/common/views.tcl,CORNER=$$* VIEWS_FROM=5_1_grt VIEWS_DIR=build/$(1)/views_early)
build/$(1)/views_early/$(1).lef: build/$(1)/views_early/$(1)_SS.lib

early-views-$(1): $(foreach corner,$(PARTITION_CORNERS),build/$(1)/views_early/$(1)_$(corner).lib) build/$(1)/views_early/$(1).lef

# Picture of the routed partition
build/$(1)/stamps/image_routed.sha: FORCE
	$$(call partition_stamp,flow/common/image_routed.tcl $(PARTITION_COMMON))
runs/$(1)_routed.png: build/$(1)/6_final.odb build/$(1)/stamps/image_routed.sha
	$$(call partition_stage,$(1),flow/common/image_routed.tcl,QT_QPA_PLATFORM=offscreen)

image-routed-$(1): runs/$(1)_routed.png

# Constraints and taps held to the limits before routing
early-$(1): build/$(1)/3_2_repair.odb
	signoff run signoff/$(1).toml --early build/$(1)/3_2_repair.odb --out build/signoff_early/$(1)
endef

# Normalizer macros. The merge has none, so its pins follow its floorplan.
build/normalizer/stamps/2_2_macros.sha: FORCE
	$(call partition_stamp,flow/normalizer/macros.tcl $(PARTITION_COMMON))
build/normalizer/2_2_macros.odb: build/normalizer/2_1_floorplan.odb build/normalizer/stamps/2_2_macros.sha
	$(call partition_stage,normalizer,flow/normalizer/macros.tcl)

$(foreach level,normalizer merge,$(eval $(call partition_rules,$(level))))
