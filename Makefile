SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD ?= build
PYTHON ?= python3

.PHONY: all test ci model release clean
all: test

include $(sort $(wildcard mk/*.mk))

test: $(CI_TARGETS)

clean:
	rm -rf $(BUILD)/*
