# ECO build of the late change: build/eco/src is a copy of the frozen sources with the patches
# in eco/ applied, and make leaves the frozen files as they are. The copy is made again only
# when the content of a frozen file or of a patch has changed.

ECO_COPY := build/eco/src
ECO_COPY_TREES := rtl model tb tests/cases designs constraints
ECO_COPY_PATCHES := eco/model.patch eco/rtl.patch $(wildcard eco/bench.patch)
ECO_CASE_RUNS := eco_skip eco_round_trip

.PHONY: eco-src eco-cases

eco-src:
	@set -e; \
	sum=$$( { find $(ECO_COPY_TREES) -type f -print0 | sort -z | xargs -0 sha256sum; \
	  sha256sum $(ECO_COPY_PATCHES); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(ECO_COPY)/.inputs ] && [ "$$(cat $(ECO_COPY)/.inputs)" = "$$sum" ]; then \
	  echo "eco-src: $(ECO_COPY) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_COPY).new; \
	mkdir -p $(ECO_COPY).new; \
	for tree in $(ECO_COPY_TREES); do \
	  mkdir -p $(ECO_COPY).new/$$(dirname $$tree); \
	  cp -a $$tree $(ECO_COPY).new/$$tree; \
	done; \
	for file in $(ECO_COPY_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet \
	    -d $(ECO_COPY).new -i $(CURDIR)/$$file \
	    || { echo "eco-src: $$file does not apply"; rm -rf $(ECO_COPY).new; exit 1; }; \
	done; \
	rm -rf $(ECO_COPY); \
	mv $(ECO_COPY).new $(ECO_COPY); \
	echo "$$sum" > $(ECO_COPY)/.inputs; \
	echo "eco-src: $(ECO_COPY) made with $(ECO_COPY_PATCHES)"

# the ECO runs' vectors, written by the patched generator into tests/cases
eco-cases: eco-src
	python3 $(ECO_COPY)/model/gen_cases.py --out tests/cases $(ECO_CASE_RUNS)
