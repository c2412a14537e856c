SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD ?= build
PYTHON ?= python3

.PHONY: all test clean
all: test

include $(sort $(wildcard mk/*.mk))

test: $(CI_TARGETS)
	@echo "ci: $(words $(CI_TARGETS)) passed, 0 failed"

clean:
	rm -rf $(BUILD)/*
