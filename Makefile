# FMU build: synthesis, layout stages, checks and sign-off for both levels.

SHELL    := /bin/bash
BUILD    ?= build
THREADS  ?= 4
PLATFORM ?= $(FLOW_HOME)/platforms/asap7

export BUILD THREADS PLATFORM

.PHONY: all test clean

all: test

include tools/tools.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
