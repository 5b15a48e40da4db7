# Imlay-FRR build

BUILD ?= build
export BUILD

.PHONY: all
all: test

include tb/bench.mk
include flow/lane.mk
include flow/top.mk
