# static drop of both levels at the 1 GHz grade's macro power, which sign-off
# does not charge because its power analysis reads the locked 850 MHz figures

IR_SCALED_TILE ?= build/signoff/dpu_tile-1g
IR_SCALED_TOP ?= build/signoff_top-1g
IR_SCALED_MACRO_MW := fakeram_256x64=4.71 fakeregfile_64x64=3.53

.PHONY: check-ir-scaled check-ir-scaled-rejects

check-ir-scaled:
	python3 scripts/check_ir_scaled.py --tile $(IR_SCALED_TILE) --top $(IR_SCALED_TOP) --macro-mw $(IR_SCALED_MACRO_MW)

# a tile whose drop at a register file passes sign-off and goes over the limit
# with the register file's extra current
IR_SCALED_CASE := tests/cases/ir_scaled

check-ir-scaled-rejects:
	mkdir -p build/rejects
	! python3 scripts/check_ir_scaled.py --tile $(IR_SCALED_CASE)/dpu_tile --top $(IR_SCALED_CASE)/dpu_cluster \
	  --macro-mw $(IR_SCALED_MACRO_MW) > build/rejects/ir_scaled.log 2>&1
	grep "dpu_tile VDD: drop at the scaled macro power is up to 0.529%, above 0.5%" build/rejects/ir_scaled.log
