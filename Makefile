# Ferrite-GLU build. Each area keeps its targets in mk/.

SHELL := /bin/bash
PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build

.PHONY: all
all: test

include $(sort $(wildcard mk/*.mk))
