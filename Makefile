# Zwickau-DPA build

.PHONY: all
all: place-panel

include flow/flow.mk
