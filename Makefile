# llc_tag: RTL to GDS and sign-off
# Each area keeps its targets in mk/*.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
export BUILD

help:
	@echo "targets: platform synth floorplan place early check-floorplan bench model signoff-ci"

include $(sort $(wildcard mk/*.mk))

.PHONY: help
