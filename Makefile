# Shiel-RSE build

SHELL := /bin/bash
BUILD ?= build

.PHONY: all
all: signoff

include $(sort $(wildcard mk/*.mk))
