# the tile's unit bench in the simulator, included by checks.mk

POPPY ?= poppy
TILE_UNIT := build/tile_unit
TILE_UNIT_FILES := $(TILE_RTL) tb/cells/ICGx1_ASAP7_75t_L.sv rtl/models/fakeram_256x64.sv \
  rtl/models/fakeregfile_64x64.sv tests/unit/tile/tile_tb.sv

.PHONY: tile-unit

tile-unit: $(TILE_UNIT)/sim.log

$(TILE_UNIT)/stim.hex: tests/unit/tile/gen_tile.py
	mkdir -p $(@D)
	python3 $< $(@D)

# the run fails on any $$error or failed assertion, the tile's latency assertions included
$(TILE_UNIT)/sim.log: $(TILE_UNIT)/stim.hex $(TILE_UNIT_FILES)
	$(POPPY) sim --top tile_tb --timescale 1ns/1ps --threads $(THREADS) --seed 1 -I rtl $(TILE_UNIT_FILES) \
	  +dir=$(TILE_UNIT) > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	mv $@.run $@
	tail -1 $@
