# Engine unit testbenches; products go to build/engine/

HERE  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
LANES ?= 8
DEPTH ?= 1024
SIZE  := --lanes=$(LANES) --depth=$(DEPTH)

.PHONY: all fetch_dispatch lane_merge engine

all:
	python3 $(HERE)run_all.py $(SIZE)

fetch_dispatch:
	python3 $(HERE)run_fetch_dispatch.py $(SIZE)

lane_merge:
	python3 $(HERE)run_lane_merge.py $(SIZE)

engine:
	python3 $(HERE)run_engine.py $(SIZE)
