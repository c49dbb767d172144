# Hooking-HLL slice build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

include tools/tools.mk
-include flow/partition.mk
-include flow/slice.mk

.PHONY: all
all: partition slice
