# survivors of the top's mutant check, settled one module at a time, included by
# the root Makefile after checks.mk, which gives the tile's unit bench

EQCHECK ?= eqcheck
MUTANTS := build/mutants
MUTANT_WALL ?= 300

.PHONY: mutant-checks mutant-rejects mutant-equiv-15 mutant-equiv-15-bad mutant-equiv-15-rejects mutant-unit-21

mutant-checks: mutant-equiv-15 mutant-unit-21

mutant-rejects: mutant-equiv-15-rejects

# $(call mutant_ref,FOLDER,TOP,FILES) writes the original module, macro models
# included, as the reference
define mutant_ref
	mkdir -p $(1)/golden
	$(SYNTH) ref --top $(2) --threads $(THREADS) -I rtl $(addprefix --lib ,$(CELL_LIBS)) \
	  --findings $(1)/golden/ref.findings -o $(1)/golden/ref.v $(3) > $(1)/golden/ref.log 2>&1 \
	  || { tail -20 $(1)/golden/ref.log; exit 1; }
endef

# $(call mutant_net,FOLDER,TOP,FILES) synthesizes the mutated copy
define mutant_net
	mkdir -p $(1)/mutant
	MUTANT_TOP=$(2) MUTANT_NETLIST=$(1)/mutant/net.v MUTANT_THREADS=$(THREADS) MUTANT_CELL_LIBS="$(CELL_LIBS)" \
	  MUTANT_RTL="$(3)" $(SYNTH) tools/mutant_synth.tcl > $(1)/mutant/synth.log 2>&1 \
	  || { tail -20 $(1)/mutant/synth.log; exit 1; }
endef

# $(call mutant_job,FOLDER,TOP) holds scan_en at 0. An x of the reference may
# take any value, because the macro models return x for data that the kit
# leaves undefined.
define mutant_job
	{ echo "input_paths:"; \
	  echo "  - ['golden/ref.v', 'golden/ref.v.boxes']"; \
	  echo "  - ['mutant/net.v', 'golden/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: [$$(echo $(CELL_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: check.log"; } > $(1)/job.yaml
endef

# eqcheck refuses paths through a symbolic link, so it runs in the resolved folder
define mutant_check
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { grep -h "Verdict" run.log || tail -20 run.log; exit 1; }
	grep -h "Verdict" $(1)/run.log
endef

SRAM_2P_FILES := rtl/clock_gate.sv rtl/models/fakeregfile_64x64.sv

# 15: the write clock gate of an accumulator macro held open by its test
# enable, inverted at the gate
$(MUTANTS)/15/mutant/sram_2p_64x64.sv: rtl/sram_2p_64x64.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "u_cg_write" --old ".test_en (scan_en)" --new ".test_en (~scan_en)"

# the bad copy clocks the write port with the read enable, and has to fail
$(MUTANTS)/15_bad/mutant/sram_2p_64x64.sv: rtl/sram_2p_64x64.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "u_cg_write" --old "(wen | rst)" --new "(ren | rst)"

$(MUTANTS)/15/job.yaml $(MUTANTS)/15_bad/job.yaml: $(MUTANTS)/%/job.yaml: rtl/sram_2p_64x64.sv $(MUTANTS)/%/mutant/sram_2p_64x64.sv $(SRAM_2P_FILES) tools/mutant_equiv.mk tools/mutant_synth.tcl
	$(call mutant_ref,$(@D),sram_2p_64x64,$(SRAM_2P_FILES) rtl/sram_2p_64x64.sv)
	$(call mutant_net,$(@D),sram_2p_64x64,$(SRAM_2P_FILES) $(@D)/mutant/sram_2p_64x64.sv)
	$(call mutant_job,$(@D),sram_2p_64x64)

mutant-equiv-15: $(MUTANTS)/15/job.yaml
	$(call mutant_check,$(MUTANTS)/15)

mutant-equiv-15-bad: $(MUTANTS)/15_bad/job.yaml
	$(call mutant_check,$(MUTANTS)/15_bad)

# passes only when the check finds the difference in the bad copy (exit 1)
mutant-equiv-15-rejects: $(MUTANTS)/15_bad/job.yaml
	cd $$(realpath $(MUTANTS)/15_bad) && { $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  test $$? -eq 1 || { echo "the equivalence check did not refute the bad copy"; tail -5 run.log; exit 1; }; }
	grep -h "Verdict" $(MUTANTS)/15_bad/run.log

# 21: lane 6 of column 0 takes every finite product as a zero, which the tile
# shows in the negative-zero flag of a drained record; the unit bench has to fail
$(MUTANTS)/21/mul.sv: rtl/mul.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "assign finite_zero" --old "| w_zero)" --new "| (col == 0 && j == 6) | w_zero)"

mutant-unit-21: $(TILE_UNIT)/stim.hex $(MUTANTS)/21/mul.sv $(TILE_UNIT_FILES)
	if $(POPPY) sim --top tile_tb --timescale 1ns/1ps --threads $(THREADS) --seed 1 -I rtl \
	  $(filter-out rtl/mul.sv,$(TILE_UNIT_FILES)) $(MUTANTS)/21/mul.sv +dir=$(TILE_UNIT) > $(MUTANTS)/21/sim.log 2>&1; then \
	  echo "the tile unit bench passed mutant 21"; exit 1; fi
	grep -m 1 "drain .*: got" $(MUTANTS)/21/sim.log
	tail -1 $(MUTANTS)/21/sim.log
