# Doily-FLU build
.DEFAULT_GOAL := help
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

include $(wildcard mk/*.mk)
include $(wildcard tools/tools.mk)

help:
	@echo "targets: model bench synth place signoff handoff"
.PHONY: help
