# Zwickau-DPA build

.PHONY: all test signoff
all: views-panel views-top image-panel image-top

include flow/flow.mk
include flow/top.mk
-include scripts/checks.mk

# the landing test, as the README names it
test:
	scripts/ci_test.sh

# Both levels from this checkout to GDS and views, the sign-off command on each
# level (the partition first, because the top's levels check reads its run),
# then the project's own checks and flat timing on those runs. Every step runs,
# and the target fails if any of them failed.
SIGNOFF_JOBS ?= 4

signoff:
	@status=0; \
	$(MAKE) all FLOW_THREADS=$(FLOW_THREADS) || exit 1; \
	signoff run signoff/dpa_panel.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/dpa_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k check-panel own-checks check-flat || status=1; \
	exit $$status
