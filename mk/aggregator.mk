# Aggregator top

AGGREGATOR_BUILD   := build/aggregator

# The router's result depends on its thread count, so the back end runs at the count of the recorded builds'
# last stages.
AGGREGATOR_THREADS := 8

# Synthesis runs at a fixed thread count, which its stamp records, so that a back-end run at another count
# does not synthesize again
AGGREGATOR_SYNTH_THREADS := 4

# Partition views
NORMALIZER_VIEWS ?= build/normalizer/views
MERGE_VIEWS      ?= build/merge/views
NORMALIZER_LEF    ?= $(NORMALIZER_VIEWS)/normalizer.lef
NORMALIZER_LIB_SS ?= $(NORMALIZER_VIEWS)/normalizer_SS.lib
NORMALIZER_LIB_FF ?= $(NORMALIZER_VIEWS)/normalizer_FF.lib
MERGE_LEF         ?= $(MERGE_VIEWS)/merge.lef
MERGE_LIB_SS      ?= $(MERGE_VIEWS)/merge_SS.lib
MERGE_LIB_FF      ?= $(MERGE_VIEWS)/merge_FF.lib
AGGREGATOR_VIEWS  := $(NORMALIZER_LEF) $(NORMALIZER_LIB_SS) $(NORMALIZER_LIB_FF) $(MERGE_LEF) $(MERGE_LIB_SS) $(MERGE_LIB_FF)

# The top is placed against the partitions' routed views, as its recorded builds were. To start it while the
# partitions are routed in detail, name their early views from the global route instead
# (NORMALIZER_EARLY_VIEWS=build/normalizer/views_early MERGE_EARLY_VIEWS=build/merge/views_early); its clock
# tree and every stage after it read the routed views either way.
NORMALIZER_EARLY_VIEWS ?= $(NORMALIZER_VIEWS)
MERGE_EARLY_VIEWS      ?= $(MERGE_VIEWS)
AGGREGATOR_EARLY_VIEWS := $(NORMALIZER_EARLY_VIEWS)/normalizer.lef $(NORMALIZER_EARLY_VIEWS)/normalizer_SS.lib \
	$(NORMALIZER_EARLY_VIEWS)/normalizer_FF.lib $(MERGE_EARLY_VIEWS)/merge.lef $(MERGE_EARLY_VIEWS)/merge_SS.lib \
	$(MERGE_EARLY_VIEWS)/merge_FF.lib
AGGREGATOR_EARLY_ENV := NORMALIZER_LEF=$(NORMALIZER_EARLY_VIEWS)/normalizer.lef \
	NORMALIZER_LIB_SS=$(NORMALIZER_EARLY_VIEWS)/normalizer_SS.lib NORMALIZER_LIB_FF=$(NORMALIZER_EARLY_VIEWS)/normalizer_FF.lib \
	MERGE_LEF=$(MERGE_EARLY_VIEWS)/merge.lef MERGE_LIB_SS=$(MERGE_EARLY_VIEWS)/merge_SS.lib \
	MERGE_LIB_FF=$(MERGE_EARLY_VIEWS)/merge_FF.lib

# The whole RTL; the partitions are black boxes, but the reader still resolves their modules.
AGGREGATOR_RTL ?= $(sort $(wildcard rtl/aggregator/*.v rtl/normalizer/*.v rtl/merge/*.v rtl/common/*.v rtl/macros/*.v))

export NORMALIZER_LEF NORMALIZER_LIB_SS NORMALIZER_LIB_FF MERGE_LEF MERGE_LIB_SS MERGE_LIB_FF
export AGGREGATOR_BUILD AGGREGATOR_THREADS

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line. DFFHQx4 has no scan twin.
AGGREGATOR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

AGGREGATOR_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/aggregator/config.mk WORK_HOME=$(CURDIR)/$(AGGREGATOR_BUILD)/orfs \
	AGGREGATOR_HOME=$(CURDIR) AGGREGATOR_RTL="$(abspath $(AGGREGATOR_RTL))" NUM_CORES=$(AGGREGATOR_SYNTH_THREADS) \
	DONT_USE_CELLS="$(AGGREGATOR_DONT_USE)"
AGGREGATOR_RESULTS := $(AGGREGATOR_BUILD)/orfs/results/asap7/aggregator/base

AGGREGATOR_SDC    := sdc/aggregator_common.sdc sdc/aggregator_flow.sdc sdc/aggregator_func.sdc sdc/aggregator_shift.sdc
AGGREGATOR_COMMON := flow/aggregator/load.tcl flow/aggregator/settings.tcl $(AGGREGATOR_SDC) $(AGGREGATOR_VIEWS)
AGGREGATOR_PLACE_COMMON := flow/aggregator/load.tcl flow/aggregator/settings.tcl $(AGGREGATOR_SDC) $(AGGREGATOR_EARLY_VIEWS)

.PHONY: synth-aggregator place-aggregator route-aggregator report-aggregator image-aggregator early-aggregator check-aggregator FORCE
FORCE:

# Stamps change only when the content of a stage's inputs changes, so a stage reruns on an edit and not on a touch.
define aggregator_stamp
	@mkdir -p $(@D)
	@( cat $(1); echo '$(2)' ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "aggregator: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
$(AGGREGATOR_BUILD)/synth.stamp: FORCE
	$(call aggregator_stamp,$(AGGREGATOR_RTL) flow/aggregator/config.mk $(AGGREGATOR_SDC),$(AGGREGATOR_DONT_USE) $(AGGREGATOR_SYNTH_THREADS))

$(AGGREGATOR_BUILD)/synth.v: $(AGGREGATOR_BUILD)/synth.stamp
	@echo "aggregator: synthesis"
	rm -rf $(AGGREGATOR_BUILD)/orfs
	@mkdir -p $(AGGREGATOR_BUILD)/logs
	$(AGGREGATOR_ORFS) $(CURDIR)/$(AGGREGATOR_RESULTS)/1_2_yosys.v
	cp $(AGGREGATOR_RESULTS)/1_2_yosys.v $@
	cp $(AGGREGATOR_BUILD)/orfs/reports/asap7/aggregator/base/synth_stat.txt $(AGGREGATOR_BUILD)/synth_stat.txt

synth-aggregator: $(AGGREGATOR_BUILD)/synth.v

# Placement stages, each from the database of the one before, on the early views. Views that are missing come
# from the partitions' own rules; views that exist are taken as they are, so that a top run never restarts a
# partition's build.
AGGREGATOR_MISSING_VIEWS := $(filter-out $(wildcard $(AGGREGATOR_VIEWS)),$(AGGREGATOR_VIEWS))
AGGREGATOR_MISSING_EARLY_VIEWS := $(filter-out $(wildcard $(AGGREGATOR_EARLY_VIEWS)),$(AGGREGATOR_EARLY_VIEWS))

define aggregator_stage
$(AGGREGATOR_BUILD)/$(1).stamp: $(AGGREGATOR_BUILD)/$(2).stamp $(AGGREGATOR_MISSING_EARLY_VIEWS) FORCE
	$$(call aggregator_stamp,flow/aggregator/$(1).tcl $(AGGREGATOR_PLACE_COMMON) $(AGGREGATOR_BUILD)/$(2).stamp)

$(AGGREGATOR_BUILD)/$(1).odb: $(AGGREGATOR_BUILD)/$(1).stamp $(AGGREGATOR_BUILD)/$(if $(filter synth,$(2)),synth.v,$(2).odb)
	@echo "aggregator: $(1)"
	@mkdir -p $(AGGREGATOR_BUILD)/logs $(AGGREGATOR_BUILD)/reports
	$(AGGREGATOR_EARLY_ENV) openroad -no_init -no_splash -exit -threads $(AGGREGATOR_THREADS) flow/aggregator/$(1).tcl \
		2>&1 | tee $(AGGREGATOR_BUILD)/logs/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef
$(eval $(call aggregator_stage,floorplan,synth))
$(eval $(call aggregator_stage,macro_place,floorplan))
$(eval $(call aggregator_stage,pin_place,macro_place))
$(eval $(call aggregator_stage,tapcell,pin_place))
$(eval $(call aggregator_stage,pdn,tapcell))
$(eval $(call aggregator_stage,scan_swap,pdn))
$(eval $(call aggregator_stage,global_place,scan_swap))
$(eval $(call aggregator_stage,repair,global_place))
$(eval $(call aggregator_stage,global_route,repair))

place-aggregator: $(AGGREGATOR_BUILD)/repair.odb

# Congestion of the channels, by global route of the placed top
route-aggregator: $(AGGREGATOR_BUILD)/global_route.odb

# Timing report of the placed top
$(AGGREGATOR_BUILD)/report.stamp: $(AGGREGATOR_BUILD)/repair.stamp FORCE
	$(call aggregator_stamp,flow/aggregator/report.tcl $(AGGREGATOR_PLACE_COMMON) $(AGGREGATOR_BUILD)/repair.stamp)

$(AGGREGATOR_BUILD)/reports/summary.txt: $(AGGREGATOR_BUILD)/report.stamp $(AGGREGATOR_BUILD)/repair.odb
	@echo "aggregator: timing report"
	$(AGGREGATOR_EARLY_ENV) openroad -no_init -no_splash -exit -threads $(AGGREGATOR_THREADS) flow/aggregator/report.tcl \
		2>&1 | tee $(AGGREGATOR_BUILD)/logs/report.log; test $${PIPESTATUS[0]} -eq 0

report-aggregator: $(AGGREGATOR_BUILD)/reports/summary.txt

# Picture of the placed top; the drawing needs the GUI, which runs off screen
$(AGGREGATOR_BUILD)/image.stamp: $(AGGREGATOR_BUILD)/repair.stamp FORCE
	$(call aggregator_stamp,flow/aggregator/image.tcl $(AGGREGATOR_BUILD)/repair.stamp)

runs/aggregator_placed.png: $(AGGREGATOR_BUILD)/image.stamp $(AGGREGATOR_BUILD)/repair.odb
	@echo "aggregator: picture"
	QT_QPA_PLATFORM=offscreen $(AGGREGATOR_EARLY_ENV) openroad -no_init -no_splash -exit -threads $(AGGREGATOR_THREADS) \
		flow/aggregator/image.tcl \
		2>&1 | tee $(AGGREGATOR_BUILD)/logs/image.log; test $${PIPESTATUS[0]} -eq 0

image-aggregator: runs/aggregator_placed.png

# Constraints and taps on the placed top
early-aggregator: $(AGGREGATOR_BUILD)/repair.odb
	signoff run signoff/aggregator.toml --early $(AGGREGATOR_BUILD)/repair.odb --out build/signoff_early/aggregator

# Floorplan and scan targets of the placed top
check-aggregator: $(AGGREGATOR_BUILD)/repair.odb
	CHECK_LEVEL=aggregator CHECK_DB=$(AGGREGATOR_BUILD)/repair.odb $(AGGREGATOR_EARLY_ENV) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Back-end stages. The clock tree, its repair and the global route are the top's own scripts, since they read
# the partitions' views; detailed route, fill and the final database come from the shared scripts, which take
# the database names 5_1_grt.odb onwards. The partitions' measured clock latencies set the balance of the tree
# (NORMALIZER_LATENCY and MERGE_LATENCY in ps, which override the latency files of the views). The stamps
# name the latency files whether or not they exist when make starts, since every stamp is written after the
# views. A wildcard left them out of the stamps of a run that began without views, so the next run rebuilt
# the top from its clock tree.
AGGREGATOR_BACKEND := flow/aggregator/backend.tcl flow/aggregator/route_clocks.tcl flow/common/restitch.tcl flow/common/corners.tcl \
	flow/common/clock_balance.tcl $(AGGREGATOR_COMMON) \
	$(if $(NORMALIZER_LATENCY),,$(NORMALIZER_VIEWS)/normalizer_latency.txt) $(if $(MERGE_LATENCY),,$(MERGE_VIEWS)/merge_latency.txt)
AGGREGATOR_LATENCY_ENV := $(if $(NORMALIZER_LATENCY),NORMALIZER_LATENCY=$(NORMALIZER_LATENCY)) \
	$(if $(MERGE_LATENCY),MERGE_LATENCY=$(MERGE_LATENCY))
AGGREGATOR_SHARED_ENV := LEVEL=aggregator NUM_CORES=$(AGGREGATOR_THREADS) EXTRACT_FROM=5_3_fill FINAL_FROM=5_6_fix

# One back-end stage: name, script, stamp of the stage before, file it reads, file it writes, any script
# that it sources beyond the shared ones, and any setting of its own. After fill, the routed wires are
# extracted in a session of their own and the repair reads them. The repaired route is extracted again,
# and the drive repair buffers the nets that it leaves over the slew and capacitance limits.
define aggregator_backend_stage
$(AGGREGATOR_BUILD)/$(1).stamp: $(AGGREGATOR_BUILD)/$(3).stamp $(AGGREGATOR_MISSING_VIEWS) FORCE
	$$(call aggregator_stamp,$(2) $(6) $(AGGREGATOR_BACKEND) $(AGGREGATOR_BUILD)/$(3).stamp,$(AGGREGATOR_LATENCY_ENV))

$(AGGREGATOR_BUILD)/$(5): $(AGGREGATOR_BUILD)/$(1).stamp $(AGGREGATOR_BUILD)/$(4)
	@echo "aggregator: $(1)"
	@mkdir -p $(AGGREGATOR_BUILD)/logs $(AGGREGATOR_BUILD)/reports
	set -o pipefail; $(AGGREGATOR_LATENCY_ENV) $(AGGREGATOR_SHARED_ENV) $(7) openroad -no_init -no_splash -exit \
		-threads $(AGGREGATOR_THREADS) $(2) 2>&1 | tee $(AGGREGATOR_BUILD)/logs/$(1).log
endef
$(eval $(call aggregator_backend_stage,cts,flow/aggregator/cts.tcl,repair,repair.odb,cts.odb))
$(eval $(call aggregator_backend_stage,scan_restitch,flow/aggregator/scan_restitch.tcl,cts,cts.odb,scan_restitch.odb))
$(eval $(call aggregator_backend_stage,cts_repair,flow/aggregator/cts_repair.tcl,scan_restitch,scan_restitch.odb,cts_repair.odb))
$(eval $(call aggregator_backend_stage,route_global,flow/aggregator/route_global.tcl,cts_repair,cts_repair.odb,5_1_grt.odb))
$(eval $(call aggregator_backend_stage,route_detail,flow/common/detail_route.tcl,route_global,5_1_grt.odb,5_2_route.odb))
$(eval $(call aggregator_backend_stage,fill,flow/common/fill.tcl,route_detail,5_2_route.odb,5_3_fill.odb))
$(eval $(call aggregator_backend_stage,extract,flow/common/extract.tcl,fill,5_3_fill.odb,5_3_fill.spef))
$(eval $(call aggregator_backend_stage,extract_repaired,flow/common/extract.tcl,route_eco,5_4_eco.odb,5_4_eco.spef,,EXTRACT_FROM=5_4_eco))

# Run a stage that routes among kept wires: command, log, file of unreached pins. When the detailed router
# stops with DRT-1231 on a pin that has no access point, the pin goes into the file and the stage runs again
# with that pin's cell and the cells around it cleared as well, up to three more times.
define route_attempts
rm -f $(3); for attempt in 1 2 3 4; do \
	set -o pipefail; if $(1) 2>&1 | tee $(2); then break; fi; \
	pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(2) | head -n 1); \
	if [ -z "$$pin" ] || [ $$attempt -eq 4 ]; then exit 1; fi; \
	mv $(2) $(2).$$attempt; \
	echo "$$pin" >> $(3); \
	echo "route: attempt $$attempt stopped at $$pin, which has no access point; it is cleared in the next"; \
done
endef

$(AGGREGATOR_BUILD)/route_eco.stamp: $(AGGREGATOR_BUILD)/extract.stamp $(AGGREGATOR_MISSING_VIEWS) FORCE
	$(call aggregator_stamp,flow/aggregator/route_repair.tcl flow/aggregator/route_changed.tcl flow/aggregator/route_around.tcl \
		$(AGGREGATOR_BACKEND) $(AGGREGATOR_BUILD)/extract.stamp,$(AGGREGATOR_LATENCY_ENV))

$(AGGREGATOR_BUILD)/5_4_eco.odb: $(AGGREGATOR_BUILD)/route_eco.stamp $(AGGREGATOR_BUILD)/5_3_fill.spef
	@echo "aggregator: route_eco"
	@mkdir -p $(AGGREGATOR_BUILD)/logs $(AGGREGATOR_BUILD)/reports
	$(call route_attempts,$(AGGREGATOR_LATENCY_ENV) $(AGGREGATOR_SHARED_ENV) openroad -no_init -no_splash -exit \
		-threads $(AGGREGATOR_THREADS) flow/aggregator/route_repair.tcl,$(AGGREGATOR_BUILD)/logs/route_eco.log,$(AGGREGATOR_BUILD)/reports/route_repair_unreached.txt)

$(AGGREGATOR_BUILD)/route_drive.stamp: $(AGGREGATOR_BUILD)/extract_repaired.stamp $(AGGREGATOR_MISSING_VIEWS) FORCE
	$(call aggregator_stamp,flow/aggregator/route_drive.tcl flow/aggregator/route_changed.tcl flow/aggregator/route_around.tcl \
		$(AGGREGATOR_BACKEND) $(AGGREGATOR_BUILD)/extract_repaired.stamp,$(AGGREGATOR_LATENCY_ENV))

$(AGGREGATOR_BUILD)/5_5_drive.odb: $(AGGREGATOR_BUILD)/route_drive.stamp $(AGGREGATOR_BUILD)/5_4_eco.spef
	@echo "aggregator: route_drive"
	@mkdir -p $(AGGREGATOR_BUILD)/logs $(AGGREGATOR_BUILD)/reports
	$(call route_attempts,$(AGGREGATOR_LATENCY_ENV) $(AGGREGATOR_SHARED_ENV) openroad -no_init -no_splash -exit \
		-threads $(AGGREGATOR_THREADS) flow/aggregator/route_drive.tcl,$(AGGREGATOR_BUILD)/logs/route_drive.log,$(AGGREGATOR_BUILD)/reports/route_drive_unreached.txt)

# Extract the drive repair's route, and repair what its reroute left over the limits, routing only the nets
# that this last repair changes
$(eval $(call aggregator_backend_stage,extract_drive,flow/common/extract.tcl,route_drive,5_5_drive.odb,5_5_drive.spef,,EXTRACT_FROM=5_5_drive))

$(AGGREGATOR_BUILD)/route_fix.stamp: $(AGGREGATOR_BUILD)/extract_drive.stamp $(AGGREGATOR_MISSING_VIEWS) FORCE
	$(call aggregator_stamp,flow/aggregator/route_fix.tcl flow/aggregator/route_changed.tcl flow/aggregator/route_around.tcl \
		$(AGGREGATOR_BACKEND) $(AGGREGATOR_BUILD)/extract_drive.stamp,$(AGGREGATOR_LATENCY_ENV))

$(AGGREGATOR_BUILD)/5_6_fix.odb: $(AGGREGATOR_BUILD)/route_fix.stamp $(AGGREGATOR_BUILD)/5_5_drive.spef
	@echo "aggregator: route_fix"
	@mkdir -p $(AGGREGATOR_BUILD)/logs $(AGGREGATOR_BUILD)/reports
	$(call route_attempts,$(AGGREGATOR_LATENCY_ENV) $(AGGREGATOR_SHARED_ENV) openroad -no_init -no_splash -exit \
		-threads $(AGGREGATOR_THREADS) flow/aggregator/route_fix.tcl,$(AGGREGATOR_BUILD)/logs/route_fix.log,$(AGGREGATOR_BUILD)/reports/route_fix_unreached.txt)
$(eval $(call aggregator_backend_stage,final,flow/common/final.tcl,route_fix,5_6_fix.odb,6_final.odb))

$(AGGREGATOR_BUILD)/6_final.def $(AGGREGATOR_BUILD)/6_final.v $(AGGREGATOR_BUILD)/6_final.spef: $(AGGREGATOR_BUILD)/6_final.odb

# Final timing of each mode on the extracted parasitics
$(AGGREGATOR_BUILD)/final_timing.stamp: $(AGGREGATOR_BUILD)/final.stamp FORCE
	$(call aggregator_stamp,flow/aggregator/final_timing.tcl $(AGGREGATOR_BACKEND) $(AGGREGATOR_BUILD)/final.stamp)

$(AGGREGATOR_BUILD)/reports/final_%.txt: $(AGGREGATOR_BUILD)/final_timing.stamp $(AGGREGATOR_BUILD)/6_final.odb
	@echo "aggregator: final timing, $*"
	set -o pipefail; MODE=$* openroad -no_init -no_splash -exit -threads $(AGGREGATOR_THREADS) \
		flow/aggregator/final_timing.tcl 2>&1 | tee $(AGGREGATOR_BUILD)/logs/final_timing_$*.log

# Stream out with KLayout, with each partition's own layout where it has been routed. Without it, and for
# the register files, which have no layout, the cells stay empty.
AGGREGATOR_PLATFORM := $(FLOW_HOME)/platforms/asap7
AGGREGATOR_STREAM_LEFS := $(AGGREGATOR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(AGGREGATOR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(AGGREGATOR_PLATFORM)/lef/fakeregfile_128x64.lef $(NORMALIZER_LEF) $(MERGE_LEF)
AGGREGATOR_PARTITION_GDS := $(wildcard build/normalizer/6_final.gds build/merge/6_final.gds)
AGGREGATOR_STREAM_GDS := $(foreach vt,R L SL,$(AGGREGATOR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(AGGREGATOR_PARTITION_GDS)
AGGREGATOR_EMPTY := fake.*$(if $(filter build/normalizer/%,$(AGGREGATOR_PARTITION_GDS)),,|normalizer)$(if \
	$(filter build/merge/%,$(AGGREGATOR_PARTITION_GDS)),,|merge)

$(AGGREGATOR_BUILD)/gds.stamp: $(AGGREGATOR_BUILD)/final.stamp FORCE
	$(call aggregator_stamp,$(AGGREGATOR_PLATFORM)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py \
		$(AGGREGATOR_PARTITION_GDS) $(AGGREGATOR_BUILD)/final.stamp,$(AGGREGATOR_EMPTY))

$(AGGREGATOR_BUILD)/6_final.gds: $(AGGREGATOR_BUILD)/gds.stamp $(AGGREGATOR_BUILD)/6_final.odb
	@echo "aggregator: GDS, empty cells $(AGGREGATOR_EMPTY)"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(AGGREGATOR_PLATFORM)/KLayout/asap7.lyt \
		--output $(AGGREGATOR_BUILD)/klayout.lyt --lef-files $(abspath $(AGGREGATOR_STREAM_LEFS)) \
		--reference-dir $(AGGREGATOR_BUILD)
	set -o pipefail; GDS_ALLOW_EMPTY='$(AGGREGATOR_EMPTY)' klayout -zz -rd design_name=aggregator \
		-rd in_def=$(AGGREGATOR_BUILD)/6_final.def -rd in_files="$(AGGREGATOR_STREAM_GDS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(AGGREGATOR_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(AGGREGATOR_BUILD)/logs/gds.log

# Picture of the routed top
$(AGGREGATOR_BUILD)/image_routed.stamp: $(AGGREGATOR_BUILD)/final.stamp FORCE
	$(call aggregator_stamp,flow/common/image_routed.tcl $(AGGREGATOR_BUILD)/final.stamp)

runs/aggregator_routed.png: $(AGGREGATOR_BUILD)/image_routed.stamp $(AGGREGATOR_BUILD)/6_final.odb
	@echo "aggregator: routed picture"
	set -o pipefail; QT_QPA_PLATFORM=offscreen $(AGGREGATOR_SHARED_ENV) openroad -no_init -no_splash -exit \
		-threads $(AGGREGATOR_THREADS) flow/common/image_routed.tcl 2>&1 | tee $(AGGREGATOR_BUILD)/logs/image_routed.log

.PHONY: cts-aggregator detail-route-aggregator final-aggregator gds-aggregator image-routed-aggregator views-aggregator

# Hand-off parasitics, each corner from its own extraction rules
$(AGGREGATOR_BUILD)/spef.stamp: $(AGGREGATOR_BUILD)/final.stamp FORCE
	$(call aggregator_stamp,flow/common/extract.tcl flow/common/setup.tcl $(AGGREGATOR_BUILD)/final.stamp)

$(AGGREGATOR_BUILD)/6_final_%.spef: $(AGGREGATOR_BUILD)/spef.stamp $(AGGREGATOR_BUILD)/6_final.odb
	@echo "aggregator: parasitics, $*"
	set -o pipefail; LEVEL=aggregator NUM_CORES=$(AGGREGATOR_THREADS) EXTRACT_FROM=6_final EXTRACT_CORNER=$* \
		openroad -no_init -no_splash -exit -threads $(AGGREGATOR_THREADS) flow/common/extract.tcl \
		2>&1 | tee $(AGGREGATOR_BUILD)/logs/extract_$*.log

# Layout abstract and functional timing models of the routed top, one corner a session, over the
# partitions' own models of that corner
$(AGGREGATOR_BUILD)/views.stamp: $(AGGREGATOR_BUILD)/final.stamp FORCE
	$(call aggregator_stamp,flow/common/views.tcl flow/common/corners.tcl flow/common/setup.tcl $(AGGREGATOR_SDC) \
		$(AGGREGATOR_BUILD)/final.stamp)

$(AGGREGATOR_BUILD)/views/aggregator_%.lib: $(AGGREGATOR_BUILD)/views.stamp $(AGGREGATOR_BUILD)/6_final.odb
	@echo "aggregator: views, $*"
	set -o pipefail; LEVEL=aggregator NUM_CORES=$(AGGREGATOR_THREADS) CORNER=$* openroad -no_init -no_splash -exit \
		-threads $(AGGREGATOR_THREADS) flow/common/views.tcl 2>&1 | tee $(AGGREGATOR_BUILD)/logs/views_$*.log
$(AGGREGATOR_BUILD)/views/aggregator.lef: $(AGGREGATOR_BUILD)/views/aggregator_SS.lib

cts-aggregator: $(AGGREGATOR_BUILD)/cts_repair.odb
detail-route-aggregator: $(AGGREGATOR_BUILD)/5_3_fill.odb
gds-aggregator: $(AGGREGATOR_BUILD)/6_final.gds
final-aggregator: $(AGGREGATOR_BUILD)/reports/final_func.txt $(AGGREGATOR_BUILD)/reports/final_shift.txt \
	$(AGGREGATOR_BUILD)/6_final.gds $(AGGREGATOR_BUILD)/6_final.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(AGGREGATOR_BUILD)/6_final_$(corner).spef)
image-routed-aggregator: runs/aggregator_routed.png
views-aggregator: $(foreach corner,$(HANDOFF_CORNERS),$(AGGREGATOR_BUILD)/views/aggregator_$(corner).lib) \
	$(AGGREGATOR_BUILD)/views/aggregator.lef
