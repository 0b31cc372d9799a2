# these targets build nothing, so make tile-hold and top-hold run first

BASELINE ?= doc/baseline$(if $(GRADE),/$(GRADE))
BASELINE_TILE ?= $(TILE)
BASELINE_TOP ?= $(TOP)
BASELINE_TILE_RUN ?= $(SIGNOFF_OUT)/dpu_tile$(G)
BASELINE_TOP_RUN ?= build/signoff_top$(G)
BASELINE_TILE_HOLD ?= $(BASELINE_TILE)/pnr/hold_count.rpt
BASELINE_TOP_HOLD ?= $(BASELINE_TOP)/pnr/hold_ff.rpt
BASELINE_MADE_BY := make baseline-figures$(if $(GRADE), GRADE=$(GRADE))

.PHONY: baseline-figures baseline-figures-rejects

baseline-figures:
	python3 scripts/baseline_figures.py --level dpu_tile --run $(BASELINE_TILE_RUN) \
	  --def $(BASELINE_TILE)/pnr/final.def --netlist $(BASELINE_TILE)/synth/dpu_tile.v \
	  --lef $(TILE_LEFS) $$(awk '{print $$2}' build/macros/dpu_tile.macros) \
	  --hold $(BASELINE_TILE_HOLD) --config signoff/dpu_tile$(G).toml \
	  --made-by "$(BASELINE_MADE_BY)" --out $(BASELINE)
	python3 scripts/baseline_figures.py --level dpu_cluster --run $(BASELINE_TOP_RUN) \
	  --def $(BASELINE_TOP)/pnr/final.def --netlist $(BASELINE_TOP)/synth/dpu_cluster.v \
	  --lef $(TILE_LEFS) $$(awk '{print $$2}' build/macros/dpu_cluster.macros) $(BASELINE_TILE)/views/dpu_tile.lef \
	  --hold $(BASELINE_TOP_HOLD) --config signoff/dpu_cluster$(G).toml \
	  --block-report dpu_tile=$(BASELINE_TILE_RUN)/report.json \
	  --made-by "$(BASELINE_MADE_BY)" --out $(BASELINE)

# a small level that passes, then the same level with a hold report line that
# does not parse, an instance that no class takes and a run without its VSS drop
BASELINE_CASE := tests/cases/baseline_figures
BASELINE_BAD := build/rejects/baseline_figures
baseline_case = python3 scripts/baseline_figures.py --level tiny --run $(BASELINE_CASE)/run --def $(BASELINE_CASE)/tiny.def \
  --netlist $(BASELINE_CASE)/tiny.v --lef $(BASELINE_CASE)/tiny.lef --hold $(BASELINE_CASE)/hold_count.rpt \
  --config $(BASELINE_CASE)/tiny.toml --made-by "make baseline-figures-rejects"

baseline-figures-rejects:
	rm -rf $(BASELINE_BAD)
	mkdir -p $(BASELINE_BAD)
	$(baseline_case) --out $(BASELINE_BAD)/good
	! $(baseline_case) --hold $(BASELINE_CASE)/hold_unread.rpt --out $(BASELINE_BAD)/hold > $(BASELINE_BAD)/hold.log 2>&1
	grep "hold_unread.rpt:4: cannot read 'hold ff: input ports: in_a 1 hold buffers" $(BASELINE_BAD)/hold.log
	! $(baseline_case) --def $(BASELINE_CASE)/unclassified.def --out $(BASELINE_BAD)/def > $(BASELINE_BAD)/def.log 2>&1
	grep -A1 "1 instances of .*unclassified.def fall in no class" $(BASELINE_BAD)/def.log | grep "^  mystery7 (BUFx2_ASAP7_75t_R)$$"
	cp -r $(BASELINE_CASE)/run $(BASELINE_BAD)/run
	rm $(BASELINE_BAD)/run/ir/VSS.log
	! $(baseline_case) --run $(BASELINE_BAD)/run --out $(BASELINE_BAD)/ir > $(BASELINE_BAD)/ir.log 2>&1
	grep "IR log of VSS is missing: $(BASELINE_BAD)/run/ir/VSS.log" $(BASELINE_BAD)/ir.log
	test ! -e $(BASELINE_BAD)/hold -a ! -e $(BASELINE_BAD)/def -a ! -e $(BASELINE_BAD)/ir

# release figures against base revision 2's, whose baseline stands in reference/
RECOVERY_BASE ?= reference/base-2/baseline$(if $(GRADE),/$(GRADE))
recovery_figures = python3 scripts/recovery_figures.py \
  --base-tile $(RECOVERY_BASE)/dpu_tile.json --base-top $(RECOVERY_BASE)/dpu_cluster.json \
  --tile $(BASELINE)/dpu_tile.json --top $(BASELINE)/dpu_cluster.json \
  --made-by "make recovery-figures$(if $(GRADE), GRADE=$(GRADE))" --out $(BASELINE)/recovery.rst

.PHONY: recovery-figures recovery-check recovery-figures-rejects

recovery-figures:
	$(recovery_figures)

recovery-check:
	$(recovery_figures) --check

# base revision 2 against itself misses the cuts, the generated cases meet
# them, and a case without its power section cannot be read
RECOVERY_CASE := tests/cases/recovery_figures
RECOVERY_BAD := build/rejects/recovery_figures
recovery_case = python3 scripts/recovery_figures.py --base-tile reference/base-2/baseline/dpu_tile.json \
  --base-top reference/base-2/baseline/dpu_cluster.json --check

recovery-figures-rejects:
	rm -rf $(RECOVERY_BAD)
	mkdir -p $(RECOVERY_BAD)
	$(recovery_case) --tile $(RECOVERY_CASE)/dpu_tile_met.json --top $(RECOVERY_CASE)/dpu_cluster_met.json --out $(RECOVERY_BAD)/met.rst
	! $(recovery_case) --tile reference/base-2/baseline/dpu_tile.json --top reference/base-2/baseline/dpu_cluster.json \
	  --out $(RECOVERY_BAD)/same.rst > $(RECOVERY_BAD)/same.log 2>&1
	grep -x "recovery_figures: target missed: cluster standard-cell power (mW)" $(RECOVERY_BAD)/same.log
	grep -x "recovery_figures: target missed: hold buffers, top" $(RECOVERY_BAD)/same.log
	! $(recovery_case) --tile $(RECOVERY_CASE)/dpu_tile_met.json --top $(RECOVERY_CASE)/dpu_cluster_unpowered.json \
	  --out $(RECOVERY_BAD)/unpowered.rst > $(RECOVERY_BAD)/unpowered.log 2>&1
	grep "dpu_cluster_unpowered.json has no 'power'" $(RECOVERY_BAD)/unpowered.log
	test ! -e $(RECOVERY_BAD)/unpowered.rst

# register and clock power of each unit, with each clock gate's enable duty,
# from the sign-off runs' power tables and activity
CLOCK_POWER_TITLE = register and clock power, $(if $(GRADE),1 GHz,850 MHz)

.PHONY: clock-power-tables clock-power-tables-rejects

clock-power-tables:
	python3 scripts/clock_power_table.py --level dpu_tile --signoff $(BASELINE_TILE_RUN) \
	  --def $(BASELINE_TILE_RUN)/layout/final.def --title "dpu_tile $(CLOCK_POWER_TITLE)" \
	  --out $(BASELINE)/dpu_tile_clock_power.rst
	python3 scripts/clock_power_table.py --level dpu_cluster --signoff $(BASELINE_TOP_RUN) \
	  --def $(BASELINE_TOP_RUN)/layout/final.def --title "dpu_cluster $(CLOCK_POWER_TITLE)" \
	  --out $(BASELINE)/dpu_cluster_clock_power.rst

# a register without activity, and a power table of another layout
CLOCK_POWER_CASE := tests/cases/clock_power_table
CLOCK_POWER_BAD := build/rejects/clock_power_table
clock_power_case = python3 scripts/clock_power_table.py --level dpu_cluster --def $(CLOCK_POWER_CASE)/layout.def --title case

clock-power-tables-rejects:
	rm -rf $(CLOCK_POWER_BAD)
	mkdir -p $(CLOCK_POWER_BAD)
	$(clock_power_case) --signoff $(CLOCK_POWER_CASE)/good --out $(CLOCK_POWER_BAD)/good.rst
	! $(clock_power_case) --signoff $(CLOCK_POWER_CASE)/bad --out $(CLOCK_POWER_BAD)/bad.rst > $(CLOCK_POWER_BAD)/bad.log 2>&1
	grep "no activity for the pins of u_job_seq.phase" $(CLOCK_POWER_BAD)/bad.log
	! python3 scripts/clock_power_table.py --level dpu_cluster --def tests/cases/baseline_figures/tiny.def --title case \
	  --signoff $(CLOCK_POWER_CASE)/good --out $(CLOCK_POWER_BAD)/other.rst > $(CLOCK_POWER_BAD)/other.log 2>&1
	grep "instances of the power table are not in the DEF" $(CLOCK_POWER_BAD)/other.log
	test ! -e $(CLOCK_POWER_BAD)/bad.rst -a ! -e $(CLOCK_POWER_BAD)/other.rst
