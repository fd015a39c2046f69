# KDET knot detector
.DEFAULT_GOAL := all

include flow/flow.mk

.PHONY: all
all: place
