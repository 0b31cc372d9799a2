# static drop of both levels at the 1 GHz grade's macro power, which sign-off
# does not charge because its power analysis reads the locked 850 MHz figures

IR_SCALED_TILE ?= build/signoff/dpu_tile-1g
IR_SCALED_TOP ?= build/signoff_top-1g
IR_SCALED_TILE_DEF ?= $(TILE)/pnr/final.def
IR_SCALED_TOP_DEF ?= $(TOP)/pnr/final.def
IR_SCALED_TILE_MACROS ?= build/macros/dpu_tile.macros
IR_SCALED_TOP_MACROS ?= $(TOP)/pnr/dpu_cluster.macros
IR_SCALED_OUT ?= build/ir_scaled$(G)
IR_SCALED_MACRO_MW := fakeram_256x64=4.71 fakeregfile_64x64=3.53

IR_SCALED_INPUTS = --tile $(IR_SCALED_TILE) --top $(IR_SCALED_TOP) \
  --tile-extra $(IR_SCALED_OUT)/dpu_tile --top-extra $(IR_SCALED_OUT)/dpu_cluster \
  --tile-def $(IR_SCALED_TILE_DEF) --top-def $(IR_SCALED_TOP_DEF) --macro-mw $(IR_SCALED_MACRO_MW)

.PHONY: check-ir-scaled check-ir-scaled-rejects

# the extra macro current alone is solved on each level's routed grid, and its
# drop is added node by node to sign-off's
check-ir-scaled:
	python3 scripts/check_ir_scaled.py $(IR_SCALED_INPUTS) --write-load
	IR_DEF=$(IR_SCALED_TILE_DEF) IR_MACROS=$(IR_SCALED_TILE_MACROS) IR_LOAD=$(IR_SCALED_OUT)/dpu_tile/load.tsv \
	  IR_OUT=$(IR_SCALED_OUT)/dpu_tile openroad -threads $(THREADS) -exit scripts/ir_extra.tcl \
	  > $(IR_SCALED_OUT)/dpu_tile/extra.log 2>&1 || { tail -20 $(IR_SCALED_OUT)/dpu_tile/extra.log; exit 1; }
	IR_DEF=$(IR_SCALED_TOP_DEF) IR_MACROS=$(IR_SCALED_TOP_MACROS) IR_LOAD=$(IR_SCALED_OUT)/dpu_cluster/load.tsv \
	  IR_OUT=$(IR_SCALED_OUT)/dpu_cluster openroad -threads $(THREADS) -exit scripts/ir_extra.tcl \
	  > $(IR_SCALED_OUT)/dpu_cluster/extra.log 2>&1 || { tail -20 $(IR_SCALED_OUT)/dpu_cluster/extra.log; exit 1; }
	python3 scripts/check_ir_scaled.py $(IR_SCALED_INPUTS)

# a tile whose drop at a register file passes sign-off and goes over the limit
# with the register file's extra current
IR_SCALED_CASE := tests/cases/ir_scaled

check-ir-scaled-rejects:
	mkdir -p build/rejects
	! python3 scripts/check_ir_scaled.py --tile $(IR_SCALED_CASE)/dpu_tile --top $(IR_SCALED_CASE)/dpu_cluster \
	  --tile-extra $(IR_SCALED_CASE)/extra/dpu_tile --top-extra $(IR_SCALED_CASE)/extra/dpu_cluster \
	  --macro-mw $(IR_SCALED_MACRO_MW) > build/rejects/ir_scaled.log 2>&1
	grep "dpu_tile VDD: drop at the scaled macro power is 0.517%, above 0.5%" build/rejects/ir_scaled.log
