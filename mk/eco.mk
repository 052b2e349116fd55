# Aggregator top, ECO revision
#
# The change is made on the base revision's routed database, which the rules in aggregator.mk build, and
# the base's scripts stay as they are.

ECO_BUILD := build/aggregator_eco
ECO_THREADS := $(AGGREGATOR_THREADS)
ECO_ENV := LEVEL=aggregator AGGREGATOR_BUILD=$(ECO_BUILD) AGGREGATOR_BASE=$(AGGREGATOR_BUILD) AGGREGATOR_THREADS=$(ECO_THREADS)
ECO_SDC := sdc/aggregator_eco_budgets.sdc sdc/aggregator_eco_flow.sdc sdc/aggregator_eco_func.sdc sdc/aggregator_eco_shift.sdc
ECO_COMMON := flow/aggregator/load.tcl flow/aggregator/settings.tcl flow/aggregator/backend.tcl flow/common/corners.tcl \
	$(AGGREGATOR_SDC) $(ECO_SDC) $(AGGREGATOR_VIEWS)

.PHONY: eco-aggregator final-aggregator-eco views-aggregator-eco

define eco_stamp
	@mkdir -p $(@D)
	@( cat $(1); echo '$(2)' ) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Move the sync samples' pins, input flops and port cells, join the flops to the output stage's clock
# leaves and its chain, and repair the changed nets
$(ECO_BUILD)/eco_place.stamp: $(AGGREGATOR_BUILD)/final.stamp FORCE
	$(call eco_stamp,flow/aggregator/eco_place.tcl $(ECO_COMMON) $(AGGREGATOR_BUILD)/final.stamp)

$(ECO_BUILD)/eco_place.odb: $(ECO_BUILD)/eco_place.stamp $(AGGREGATOR_BUILD)/6_final.odb
	@echo "eco: place"
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	set -o pipefail; $(ECO_ENV) openroad -no_init -no_splash -exit -threads $(ECO_THREADS) flow/aggregator/eco_place.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/eco_place.log

# Route the nets that the change cleared, and fill
$(ECO_BUILD)/eco_route.stamp: $(ECO_BUILD)/eco_place.stamp FORCE
	$(call eco_stamp,flow/aggregator/eco_route.tcl flow/aggregator/route_changed.tcl $(ECO_COMMON) $(ECO_BUILD)/eco_place.stamp)

$(ECO_BUILD)/5_3_fill.odb: $(ECO_BUILD)/eco_route.stamp $(ECO_BUILD)/eco_place.odb
	@echo "eco: route"
	set -o pipefail; $(ECO_ENV) openroad -no_init -no_splash -exit -threads $(ECO_THREADS) flow/aggregator/eco_route.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/eco_route.log

# Extract the routed wires, in a session of their own, for the repair
$(ECO_BUILD)/extract.stamp: $(ECO_BUILD)/eco_route.stamp FORCE
	$(call eco_stamp,flow/common/extract.tcl flow/common/setup.tcl $(ECO_BUILD)/eco_route.stamp)

$(ECO_BUILD)/5_3_fill.spef: $(ECO_BUILD)/extract.stamp $(ECO_BUILD)/5_3_fill.odb
	@echo "eco: extract"
	set -o pipefail; LEVEL=aggregator_eco NUM_CORES=$(ECO_THREADS) EXTRACT_FROM=5_3_fill openroad -no_init -no_splash -exit \
		-threads $(ECO_THREADS) flow/common/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/extract.log

# Repair slew, setup and hold on the routed wires, and route the changed nets among the kept ones
$(ECO_BUILD)/eco_repair.stamp: $(ECO_BUILD)/extract.stamp FORCE
	$(call eco_stamp,flow/aggregator/eco_repair.tcl flow/aggregator/route_changed.tcl flow/aggregator/route_around.tcl $(ECO_COMMON) $(ECO_BUILD)/extract.stamp)

$(ECO_BUILD)/5_4_eco.odb: $(ECO_BUILD)/eco_repair.stamp $(ECO_BUILD)/5_3_fill.spef
	@echo "eco: repair"
	$(call route_attempts,$(ECO_ENV) openroad -no_init -no_splash -exit -threads $(ECO_THREADS) flow/aggregator/eco_repair.tcl,\
		$(ECO_BUILD)/logs/eco_repair.log,$(ECO_BUILD)/reports/eco_repair_unreached.txt)

# Extract the repaired route, and drive the nets that it leaves over the slew and capacitance limits from
# strong buffers, as the base does
$(ECO_BUILD)/extract_repaired.stamp: $(ECO_BUILD)/eco_repair.stamp FORCE
	$(call eco_stamp,flow/common/extract.tcl flow/common/setup.tcl $(ECO_BUILD)/eco_repair.stamp)

$(ECO_BUILD)/5_4_eco.spef: $(ECO_BUILD)/extract_repaired.stamp $(ECO_BUILD)/5_4_eco.odb
	@echo "eco: extract the repaired route"
	set -o pipefail; LEVEL=aggregator_eco NUM_CORES=$(ECO_THREADS) EXTRACT_FROM=5_4_eco openroad -no_init -no_splash -exit \
		-threads $(ECO_THREADS) flow/common/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/extract_repaired.log

$(ECO_BUILD)/route_drive.stamp: $(ECO_BUILD)/extract_repaired.stamp FORCE
	$(call eco_stamp,flow/aggregator/route_drive.tcl flow/aggregator/route_changed.tcl flow/aggregator/route_around.tcl $(ECO_COMMON) $(ECO_BUILD)/extract_repaired.stamp)

$(ECO_BUILD)/5_5_drive.odb: $(ECO_BUILD)/route_drive.stamp $(ECO_BUILD)/5_4_eco.spef
	@echo "eco: drive repair"
	$(call route_attempts,$(ECO_ENV) AGGREGATOR_REVISION=eco openroad -no_init -no_splash -exit -threads $(ECO_THREADS) \
		flow/aggregator/route_drive.tcl,$(ECO_BUILD)/logs/route_drive.log,$(ECO_BUILD)/reports/route_drive_unreached.txt)

# Extract the drive repair's route, and repair what its reroute left, as the base does
$(ECO_BUILD)/extract_drive.stamp: $(ECO_BUILD)/route_drive.stamp FORCE
	$(call eco_stamp,flow/common/extract.tcl flow/common/setup.tcl $(ECO_BUILD)/route_drive.stamp)

$(ECO_BUILD)/5_5_drive.spef: $(ECO_BUILD)/extract_drive.stamp $(ECO_BUILD)/5_5_drive.odb
	@echo "eco: extract the drive repair's route"
	set -o pipefail; LEVEL=aggregator_eco NUM_CORES=$(ECO_THREADS) EXTRACT_FROM=5_5_drive openroad -no_init -no_splash -exit \
		-threads $(ECO_THREADS) flow/common/extract.tcl 2>&1 | tee $(ECO_BUILD)/logs/extract_drive.log

$(ECO_BUILD)/route_fix.stamp: $(ECO_BUILD)/extract_drive.stamp FORCE
	$(call eco_stamp,flow/aggregator/route_fix.tcl flow/aggregator/route_changed.tcl flow/aggregator/route_around.tcl $(ECO_COMMON) $(ECO_BUILD)/extract_drive.stamp)

$(ECO_BUILD)/5_6_fix.odb: $(ECO_BUILD)/route_fix.stamp $(ECO_BUILD)/5_5_drive.spef
	@echo "eco: last repair"
	$(call route_attempts,$(ECO_ENV) AGGREGATOR_REVISION=eco openroad -no_init -no_splash -exit -threads $(ECO_THREADS) \
		flow/aggregator/route_fix.tcl,$(ECO_BUILD)/logs/route_fix.log,$(ECO_BUILD)/reports/route_fix_unreached.txt)

# Final database, netlist and parasitics, from the shared script
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/route_fix.stamp FORCE
	$(call eco_stamp,flow/common/final.tcl flow/common/setup.tcl $(ECO_BUILD)/route_fix.stamp)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/final.stamp $(ECO_BUILD)/5_6_fix.odb
	@echo "eco: final"
	set -o pipefail; LEVEL=aggregator_eco NUM_CORES=$(ECO_THREADS) FINAL_FROM=5_6_fix openroad -no_init -no_splash -exit \
		-threads $(ECO_THREADS) flow/common/final.tcl 2>&1 | tee $(ECO_BUILD)/logs/final.log

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb

# Final timing of each mode against the ECO revision's constraints
$(ECO_BUILD)/final_timing.stamp: $(ECO_BUILD)/final.stamp FORCE
	$(call eco_stamp,flow/aggregator/final_timing.tcl $(ECO_COMMON) $(ECO_BUILD)/final.stamp)

$(ECO_BUILD)/reports/final_%.txt: $(ECO_BUILD)/final_timing.stamp $(ECO_BUILD)/6_final.odb
	@echo "eco: final timing, $*"
	set -o pipefail; $(ECO_ENV) AGGREGATOR_REVISION=eco MODE=$* openroad -no_init -no_splash -exit -threads $(ECO_THREADS) \
		flow/aggregator/final_timing.tcl 2>&1 | tee $(ECO_BUILD)/logs/final_timing_$*.log

# Stream out as the base does
$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/final.stamp FORCE
	$(call eco_stamp,$(AGGREGATOR_PLATFORM)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py \
		$(AGGREGATOR_PARTITION_GDS) $(ECO_BUILD)/final.stamp,$(AGGREGATOR_EMPTY))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/gds.stamp $(ECO_BUILD)/6_final.odb
	@echo "eco: GDS, empty cells $(AGGREGATOR_EMPTY)"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(AGGREGATOR_PLATFORM)/KLayout/asap7.lyt \
		--output $(ECO_BUILD)/klayout.lyt --lef-files $(abspath $(AGGREGATOR_STREAM_LEFS)) \
		--reference-dir $(ECO_BUILD)
	set -o pipefail; GDS_ALLOW_EMPTY='$(AGGREGATOR_EMPTY)' klayout -zz -rd design_name=aggregator \
		-rd in_def=$(ECO_BUILD)/6_final.def -rd in_files="$(AGGREGATOR_STREAM_GDS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/logs/gds.log

# Picture of the routed ECO revision
$(ECO_BUILD)/image_routed.stamp: $(ECO_BUILD)/final.stamp FORCE
	$(call eco_stamp,flow/common/image_routed.tcl $(ECO_BUILD)/final.stamp)

runs/aggregator_eco_routed.png: $(ECO_BUILD)/image_routed.stamp $(ECO_BUILD)/6_final.odb
	@echo "eco: routed picture"
	set -o pipefail; QT_QPA_PLATFORM=offscreen LEVEL=aggregator_eco NUM_CORES=$(ECO_THREADS) openroad -no_init -no_splash \
		-exit -threads $(ECO_THREADS) flow/common/image_routed.tcl 2>&1 | tee $(ECO_BUILD)/logs/image_routed.log

# Hand-off parasitics, each corner from its own extraction rules
$(ECO_BUILD)/spef.stamp: $(ECO_BUILD)/final.stamp FORCE
	$(call eco_stamp,flow/common/extract.tcl flow/common/setup.tcl $(ECO_BUILD)/final.stamp)

$(ECO_BUILD)/6_final_%.spef: $(ECO_BUILD)/spef.stamp $(ECO_BUILD)/6_final.odb
	@echo "eco: parasitics, $*"
	set -o pipefail; LEVEL=aggregator_eco NUM_CORES=$(ECO_THREADS) EXTRACT_FROM=6_final EXTRACT_CORNER=$* \
		openroad -no_init -no_splash -exit -threads $(ECO_THREADS) flow/common/extract.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/extract_$*.log

# Layout abstract and functional timing models against the ECO revision's constraints, as the base does
$(ECO_BUILD)/views.stamp: $(ECO_BUILD)/final.stamp FORCE
	$(call eco_stamp,flow/common/views.tcl flow/common/corners.tcl flow/common/setup.tcl $(AGGREGATOR_SDC) $(ECO_SDC) \
		$(ECO_BUILD)/final.stamp)

$(ECO_BUILD)/views/aggregator_eco_%.lib: $(ECO_BUILD)/views.stamp $(ECO_BUILD)/6_final.odb
	@echo "eco: views, $*"
	set -o pipefail; LEVEL=aggregator_eco NUM_CORES=$(ECO_THREADS) CORNER=$* openroad -no_init -no_splash -exit \
		-threads $(ECO_THREADS) flow/common/views.tcl 2>&1 | tee $(ECO_BUILD)/logs/views_$*.log
$(ECO_BUILD)/views/aggregator_eco.lef: $(ECO_BUILD)/views/aggregator_eco_SS.lib

eco-aggregator: $(ECO_BUILD)/eco_place.odb
final-aggregator-eco: $(ECO_BUILD)/reports/final_func.txt $(ECO_BUILD)/reports/final_shift.txt \
	$(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v runs/aggregator_eco_routed.png \
	$(foreach corner,$(HANDOFF_CORNERS),$(ECO_BUILD)/6_final_$(corner).spef)
views-aggregator-eco: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_BUILD)/views/aggregator_eco_$(corner).lib) \
	$(ECO_BUILD)/views/aggregator_eco.lef
