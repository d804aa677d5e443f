# Scamper-PD build
.DEFAULT_GOAL := all

BUILD := build

# Installed tools, where the machine keeps them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include flow/flow.mk
include flow/top.mk
include tb/tb.mk
include model/model.mk
include ci.mk
include scripts/checks.mk


.PHONY: all
all: place
