# Zwickau-DPA build

.PHONY: all test
all: place-panel place-top

include flow/flow.mk
include flow/top.mk
-include scripts/checks.mk

# the landing test, as the README names it
test:
	scripts/ci_test.sh
