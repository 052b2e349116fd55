# Capture aggregator build

SHELL := /bin/bash
.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make model | doc-check | place-LEVEL | final-LEVEL | views-LEVEL | views | signoff | own-checks (see README.md)"

# Corners of the hand-off parasitics of every level and of the top's timing models
HANDOFF_CORNERS := SS FF

include $(sort $(wildcard mk/*.mk))

# Every level's hand-off views: GDS, netlist and parasitics with the final targets, layout abstracts and
# timing models with the views targets
.PHONY: views
views: final-normalizer final-merge final-aggregator final-aggregator-eco \
	views-normalizer views-merge views-aggregator views-aggregator-eco

# Rebuild every level to GDS, the top's ECO revision too, then run the sign-off command at every level and
# the own checks. Each level's run starts once its layout is built, and the top's once both partitions' runs
# have given their power and verdicts. A level whose run fails does not stop the others: its exit status is
# kept, and the target fails at the end if any failed.
SIGNOFF_LEVELS := normalizer merge aggregator aggregator_eco

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff-normalizer: final-normalizer views-normalizer
signoff-merge: final-merge views-merge
signoff-aggregator: final-aggregator views-aggregator signoff-normalizer signoff-merge
signoff-aggregator_eco: final-aggregator-eco views-aggregator-eco signoff-normalizer signoff-merge
$(addprefix signoff-,$(SIGNOFF_LEVELS)):
	@mkdir -p build/signoff
	signoff run signoff/$(@:signoff-%=%).toml --record --out build/signoff/$(@:signoff-%=%); \
		echo $$? > build/signoff/$(@:signoff-%=%).status

signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS))
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
		status=$$(cat build/signoff/$$level.status); \
		if [ "$$status" != 0 ]; then echo "signoff: $$level exited $$status"; failed=1; fi; \
	done; \
	$(MAKE) own-checks || failed=1; \
	$(MAKE) own-checks-eco || failed=1; \
	exit $$failed
