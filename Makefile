# Scamper-PD build
.DEFAULT_GOAL := all

BUILD := build

include flow/flow.mk
include flow/top.mk
include tb/tb.mk
include model/model.mk
include ci.mk

.PHONY: all
all: place
