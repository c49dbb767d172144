# Hooking-HLL slice build

SHELL := /bin/bash
BUILD ?= build

include tools/tools.mk
include flow/partition.mk
include flow/slice.mk
include tools/equivalence.mk
include tools/simulation.mk
include flow/flat.mk

.PHONY: all
all: partition slice
