# Capture aggregator build

SHELL := /bin/bash
.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make model | doc-check | place-LEVEL | final-LEVEL | signoff | own-checks (see README.md)"

include $(sort $(wildcard mk/*.mk))

# Rebuild every level to GDS, the top's ECO revision too, then run the sign-off command at every level and
# the own checks. A level that fails does not stop the others; the target fails at the end if any did.
.PHONY: signoff
signoff: final-normalizer views-normalizer final-merge views-merge final-aggregator final-aggregator-eco
	@failed=0; \
	for level in normalizer merge aggregator aggregator_eco; do \
		signoff run signoff/$$level.toml --record --out build/signoff/$$level || failed=1; \
	done; \
	$(MAKE) own-checks || failed=1; \
	$(MAKE) own-checks-eco || failed=1; \
	exit $$failed
