# Zwickau-DPA build

.PHONY: all test signoff
all: views-panel views-top image-panel image-top

include flow/flow.mk
include flow/top.mk
include flow/axi_phase.mk
include flow/eco/eco.mk
-include eco/eco.mk
-include scripts/checks.mk
include flow/handoff.mk
include tools/equiv_rtl.mk
include tests/equiv/mutants.mk

# the landing test, as the README names it
test:
	scripts/ci_test.sh

# Every level from this checkout to GDS and views, the late change included,
# the sign-off command on each level, the project's own checks and flat timing
# on both builds, the hold cells' pin access, and the proof of the product
# registers that stands beside the sign-off's comparison of them over random
# cycles, the proof that the partition's surviving mutant is unobservable, and
# the register paths between the two clocks that bound the phase of s_axi_aclk.
# Every step runs, and the target fails if any of them failed. The hand-off set
# is make handoff. The two partitions are signed off side by side
# and the tops one after the other, so 7 jobs a run keep the 15 cores busy.
SIGNOFF_JOBS ?= 7

# The frozen partition's scan and SLVT checks read its final netlist here, with
# the chains as reordered after the clock tree. Their default is the placed
# netlist, which is all that CI builds.
SIGNOFF_PANEL_CHECKS = SCAN_PANEL_NETLIST=$(PANEL_FINAL)/dpa_panel.v SLVT_PANEL_DESIGN=$(PANEL_FINAL)/dpa_panel.v

signoff:
	@status=0; \
	$(MAKE) all eco eco-top-start FLOW_THREADS=$(FLOW_THREADS) || exit 1; \
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/signoff_levels.sh || status=1; \
	$(MAKE) -k check-panel own-checks check-flat check-hold-cells $(SIGNOFF_PANEL_CHECKS) || status=1; \
	$(MAKE) -k own-checks-eco || status=1; \
	$(MAKE) equiv-products || status=1; \
	$(MAKE) equiv-mutants || status=1; \
	$(MAKE) report-axi-phase FLOW_THREADS=$(FLOW_THREADS) || status=1; \
	exit $$status
