SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all ci

all: tile top-place

include model/model.mk
include flow/flow.mk
include checks/checks.mk

ci:
	PYTHON=$(PYTHON) checks/ci.sh
