# Andong-UHC build
# Every result is rebuilt from committed files; build/ holds all outputs.

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD ?= $(ROOT)/build

.PHONY: all
all: place

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
