# Hand-off views of both levels, after tools.mk and slice.mk

HANDOFF_OUT ?= build/handoff
HANDOFF_SCRATCH ?= build/handoff_scratch
HANDOFF_BANK_DB ?= $(BANK_RESULTS)/6_final.odb
HANDOFF_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
HANDOFF_ENV = LAYPNR=$(LAYPNR) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) \
	HANDOFF_BANK_DB=$(HANDOFF_BANK_DB) HANDOFF_SLICE_DB=$(HANDOFF_SLICE_DB)

# The views from the final databases, then their read-back and the read-back's own bad-view cases
.PHONY: handoff handoff-views handoff-check handoff-check-bad
handoff:
	status=0; \
	$(MAKE) --no-print-directory handoff-views || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory handoff-check-bad || status=1; \
	exit $$status

handoff-views:
	$(HANDOFF_ENV) HANDOFF_RUN="make handoff-views" tools/handoff.sh

handoff-check:
	HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH)/check scripts/handoff_check.sh

handoff-check-bad:
	HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH)/bad scripts/handoff_check_bad.sh
