# Own checks beside the sign-off command

OWN_BUILD := build/own_checks
OWN_OPENROAD := openroad -no_init -no_splash -exit -threads 1
OWN_STA := sta -no_init -no_splash -exit

# Latest database of each level, routed where it exists
OWN_DB_normalizer ?= $(firstword $(wildcard $(foreach stage,6_final 5_3_fill 5_2_route 5_1_grt 4_2_cts_repair 4_1_cts 3_2_repair,build/normalizer/$(stage).odb)))
OWN_DB_merge ?= $(firstword $(wildcard $(foreach stage,6_final 5_3_fill 5_2_route 5_1_grt 4_2_cts_repair 4_1_cts 3_2_repair,build/merge/$(stage).odb)))
OWN_DB_aggregator ?= $(firstword $(wildcard $(foreach stage,6_final 5_3_fill 5_2_route 5_1_grt cts_repair cts repair,build/aggregator/$(stage).odb)))

# Routed databases before fill, where utilization is read
OWN_ROUTED_normalizer ?= build/normalizer/5_2_route.odb
OWN_ROUTED_merge ?= build/merge/5_2_route.odb
OWN_ROUTED_aggregator ?= build/aggregator/5_2_route.odb

.PHONY: four-state scan-flush slvt-share flat-timing clock-skew floorplan-routed ir-spread own-cases own-checks own-checks-eco

# Four-state reset check of the RTL in Icarus
four-state:
	tests/four_state/run.sh . $(OWN_BUILD)/four_state

# Scan flush: the top needs both partitions' netlists, so LEVEL=aggregator runs all three
LEVEL ?= aggregator
OWN_SCAN_LEVELS := $(if $(filter aggregator,$(LEVEL)),normalizer merge aggregator,$(LEVEL))
scan-flush:
	@mkdir -p $(OWN_BUILD)
	@for level in $(OWN_SCAN_LEVELS); do \
		case $$level in normalizer) db="$(OWN_DB_normalizer)";; merge) db="$(OWN_DB_merge)";; *) db="$(OWN_DB_aggregator)";; esac; \
		scripts/scan_flush.sh $$level "$$db" $(OWN_BUILD)/scan || exit 1; \
	done

# SLVT share of every level and flat
slvt-share:
	@mkdir -p $(OWN_BUILD)
	SLVT_NORMALIZER=$(OWN_DB_normalizer) SLVT_MERGE=$(OWN_DB_merge) SLVT_AGGREGATOR=$(OWN_DB_aggregator) \
		$(OWN_OPENROAD) scripts/slvt_share.tcl

# Flat setup and hold in both modes at SS and FF, one corner a session
flat-timing:
	@mkdir -p $(OWN_BUILD)
	@failed=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(OWN_BUILD) $(OWN_STA) scripts/flat_timing.tcl \
				2>&1 | tee $(OWN_BUILD)/flat_$${mode}_$$corner.log; \
			[ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
		done; \
	done; \
	exit $$failed

# Clock insertion and skew across partitions, flat at SS
clock-skew:
	@mkdir -p $(OWN_BUILD)
	FLAT_CORNER=SS $(OWN_STA) scripts/clock_skew.tcl

# The top's static drop with each partition's current spread along its supply straps, where the sign-off
# analysis feeds it into the middle of each strap. It reads the power of each level's own sign-off run.
OWN_IR_DB ?= build/aggregator/6_final.odb
OWN_IR_TOP_REPORT ?= build/signoff/aggregator/report.json
ir-spread:
	@mkdir -p $(OWN_BUILD)
	IR_DB=$(OWN_IR_DB) IR_TOP_REPORT=$(OWN_IR_TOP_REPORT) IR_OUT=$(OWN_BUILD)/ir $(OWN_OPENROAD) scripts/ir_spread.tcl

# Utilization and channels on the routed design
floorplan-routed:
	@failed=0; \
	for level in normalizer merge aggregator; do \
		case $$level in normalizer) db="$(OWN_ROUTED_normalizer)";; merge) db="$(OWN_ROUTED_merge)";; *) db="$(OWN_ROUTED_aggregator)";; esac; \
		if [ ! -f "$$db" ]; then echo "floorplan: FAIL: $$level has no routed database ($$db)"; failed=1; continue; fi; \
		CHECK_LEVEL=$$level CHECK_DB=$$db $(OWN_OPENROAD) scripts/check_floorplan.tcl || failed=1; \
	done; \
	exit $$failed

# Bad inputs that each check must reject. The flat cases take the flushed netlists with a SPEF of the clock net alone.
OWN_CASES := $(OWN_BUILD)/cases
OWN_CLOCK_ONLY := $(foreach level,NORMALIZER MERGE AGGREGATOR,FLAT_$(level)_SPEF=tests/cases/clock_only.spef) \
	FLAT_NORMALIZER_V=$(OWN_BUILD)/scan/normalizer.v FLAT_MERGE_V=$(OWN_BUILD)/scan/merge.v FLAT_AGGREGATOR_V=$(OWN_BUILD)/scan/aggregator.v
own-cases:
	@mkdir -p $(OWN_CASES)
	@failed=0; \
	expect_fail() { \
		name=$$1; shift; \
		if "$$@" > $(OWN_CASES)/$$name.log 2>&1; then \
			echo "cases: $$name passed a bad input: FAIL"; failed=1; \
		else \
			echo "cases: $$name rejected its bad input: $$(grep -m1 FAIL $(OWN_CASES)/$$name.log)"; \
		fi; \
	}; \
	CASE_IN=$(OWN_DB_merge) CASE_OUT=$(OWN_CASES)/merge_scan_cut.odb $(OWN_OPENROAD) tests/cases/scan_enable_cut.tcl || exit 1; \
	expect_fail scan-flush scripts/scan_flush.sh merge $(OWN_CASES)/merge_scan_cut.odb $(OWN_CASES)/scan; \
	CASE_IN=$(OWN_DB_merge) CASE_OUT=$(OWN_CASES)/merge_slvt.odb $(OWN_OPENROAD) tests/cases/slvt_swap.tcl || exit 1; \
	expect_fail slvt-share env SLVT_NORMALIZER=$(OWN_DB_normalizer) SLVT_MERGE=$(OWN_CASES)/merge_slvt.odb \
		SLVT_AGGREGATOR=$(OWN_DB_aggregator) $(OWN_OPENROAD) scripts/slvt_share.tcl; \
	expect_fail flat-timing env $(OWN_CLOCK_ONLY) FLAT_MODE=func FLAT_CORNER=SS $(OWN_STA) scripts/flat_timing.tcl; \
	expect_fail clock-skew env $(OWN_CLOCK_ONLY) FLAT_CORNER=SS $(OWN_STA) scripts/clock_skew.tcl; \
	expect_fail ir-spread env IR_REPORTS=tests/cases IR_OUT=$(OWN_CASES)/ir $(OWN_OPENROAD) scripts/ir_spread.tcl; \
	exit $$failed

# Every own check and its bad inputs; the run goes on past a failure and fails at the end
own-checks:
	@failed=""; \
	for target in four-state scan-flush slvt-share flat-timing clock-skew floorplan-routed ir-spread own-cases; do \
		echo "own-checks: $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# The ECO revision's checks: its final top over the same partitions, against its own constraints. Its outline
# and channels are the base's.
OWN_ECO_ENV := FLAT_REVISION=eco FLAT_AGGREGATOR_V=build/aggregator_eco/6_final.v FLAT_AGGREGATOR_SPEF=build/aggregator_eco/6_final.spef \
	OWN_DB_aggregator=build/aggregator_eco/6_final.odb OWN_IR_DB=build/aggregator_eco/6_final.odb \
	OWN_IR_TOP_REPORT=build/signoff/aggregator_eco/report.json
own-checks-eco:
	@failed=""; \
	for target in scan-flush slvt-share flat-timing clock-skew ir-spread; do \
		echo "own-checks-eco: $$target"; \
		env $(OWN_ECO_ENV) $(MAKE) --no-print-directory $$target OWN_BUILD=build/own_checks_eco || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-eco: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-eco: PASS"
