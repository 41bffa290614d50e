# Surviving mutants of the partition: the bad input must fail with a trace first, then the proof
# must pass. The serializer start cluster is the same RTL in the frozen and the patched
# partitions, so one proof covers both.

MUTANTS_DIR = build/equiv_mutants
MUTANTS_RUN = tests/equiv/mutants/run.sh
MUTANTS_CLUSTER = rtl/panel/ingress.sv rtl/panel/refbuf.sv

.PHONY: equiv-mutants

equiv-mutants: eco-src
	@set -u; mkdir -p $(MUTANTS_DIR); \
	for file in $(MUTANTS_CLUSTER); do \
	  cmp -s $$file $(ECO_COPY)/$$file || { echo "FAIL  $$file differs in the patched partition"; exit 1; }; \
	done; \
	for build in rtl $(ECO_COPY)/rtl; do \
	  grep -q '^  assign start_valid = queue_valid && ref_valid && egress_room;$$' $$build/panel/dpa_panel.sv \
	    && grep -q '^  assign prb_start = start_valid && decomp_ready;$$' $$build/panel/dpa_panel.sv \
	    || { echo "FAIL  start logic changed in $$build/panel/dpa_panel.sv"; exit 1; }; \
	done; \
	echo "PASS  start cluster identical in the frozen and the patched partitions"; \
	$(MUTANTS_RUN) $(MUTANTS_DIR) start tests/cases/mutant_ingress_prb_valid_low.patch \
	  > $(MUTANTS_DIR)/bad.out; \
	cat $(MUTANTS_DIR)/bad.out; \
	grep -q 'DONE (FAIL, rc=2)' $(MUTANTS_DIR)/bad.out && grep -q '^  trace ' $(MUTANTS_DIR)/bad.out \
	  || { echo "FAIL  the bad input was not refused with a trace"; exit 1; }; \
	$(MUTANTS_RUN) $(MUTANTS_DIR) start tests/cases/mutant_ingress_prb_valid_high.patch
