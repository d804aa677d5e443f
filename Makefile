# Scamper-PD build
.DEFAULT_GOAL := all

BUILD := build

include flow/flow.mk
include tb/tb.mk
include model/model.mk

.PHONY: all
all: place
