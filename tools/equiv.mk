# equivalence check of the placed tile, included by the root Makefile after the
# tile's layout rules

EQCHECK ?= eqcheck
EQUIV_WALL ?= 300
EQUIV := $(TILE)/equiv
EQUIV_BAD := $(TILE)/equiv_bad

.PHONY: equiv-tile equiv-tile-bad equiv-tile-rejects

# reference from the RTL, without the scan outputs that the netlist has and the RTL ties low
$(EQUIV)/ref.v: $(TILE_RTL) build/macros/dpu_tile.macros tools/equiv.mk
	mkdir -p $(@D)
	$(SYNTH) ref --top dpu_tile --threads $(THREADS) -I rtl \
	  $(addprefix --lib ,$(CELL_LIBS)) $$(awk '{print "--lib", $$3}' build/macros/dpu_tile.macros) \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(TILE_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

# placed netlist, and the copy that the check reads
$(EQUIV)/net.v $(TILE)/pnr/4_place.v &: $(TILE)/pnr/4_place.odb flow/netlist.tcl
	mkdir -p $(EQUIV)
	FLOW_BUILD=$(TILE)/pnr FLOW_STAGE=4_place FLOW_NETLIST_COPY=$(EQUIV)/net.v FLOW_NETLIST_DROP='scan_out*' \
	  $(call pnr,flow/netlist.tcl,$(EQUIV)/netlist.log)

# $(call equiv_job,FOLDER) writes FOLDER/job.yaml. Paths count from the tile's
# build folder, where the check runs, and the synthesis stages guide the search.
define equiv_job
	mkdir -p $(1)
	{ echo "input_paths:"; \
	  echo "  - ['equiv/ref.v', 'equiv/ref.v.boxes']"; \
	  echo "  - ['$(notdir $(1))/net.v', 'equiv/ref.v.boxes']"; \
	  echo "verilog_design1_top: dpu_tile"; \
	  echo "verilog_design2_top: dpu_tile"; \
	  echo "liberty_files: [$$(echo $(CELL_LIBS) $$(awk '{print $$3}' build/macros/dpu_tile.macros) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "no_guess: true"; \
	  echo "hints: ['synth/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: $(notdir $(1))/report.json"; \
	  echo "log_file: $(notdir $(1))/check.log"; } > $(1)/job.yaml
endef

# eqcheck refuses paths through a symbolic link, so it runs in the resolved
# build folder. Only exit 0 is a proof: 2 means no answer within the budget.
define equiv_run
	cd $$(realpath $(TILE)) && $(EQCHECK) --config $(notdir $(1))/job.yaml > $(notdir $(1))/run.log 2>&1 \
	  || { grep -h "Verdict" $(notdir $(1))/run.log || tail -20 $(notdir $(1))/run.log; exit 1; }
	grep -h "Verdict" $(1)/run.log
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); \
	  print('compare points proved:', r['comparison']['compare_points_compared'], \
	  'in', round(r['resources']['wall_s'], 1), 's')" $(1)/report.json
endef

$(EQUIV)/job.yaml: build/macros/dpu_tile.macros tools/equiv.mk
	$(call equiv_job,$(@D))

equiv-tile: $(EQUIV)/ref.v $(EQUIV)/net.v $(EQUIV)/job.yaml $(TILE)/synth/dpu_tile.v
	$(call equiv_run,$(EQUIV))

# the same check on a copy with the first AND2 of the netlist made an OR2, which
# has to fail
$(EQUIV_BAD)/net.v: $(EQUIV)/net.v
	mkdir -p $(@D)
	awk '!done && sub(/^ AND2x2_ASAP7_75t_R /, " OR2x2_ASAP7_75t_R ") { done = 1; print "swapped:", $$2 > "/dev/stderr" } 1' $< > $@

$(EQUIV_BAD)/job.yaml: build/macros/dpu_tile.macros tools/equiv.mk
	$(call equiv_job,$(@D))

equiv-tile-bad: $(EQUIV)/ref.v $(EQUIV_BAD)/net.v $(EQUIV_BAD)/job.yaml $(TILE)/synth/dpu_tile.v
	$(call equiv_run,$(EQUIV_BAD))

# passes only when the check finds the difference in the bad copy (exit 1)
equiv-tile-rejects: $(EQUIV)/ref.v $(EQUIV_BAD)/net.v $(EQUIV_BAD)/job.yaml $(TILE)/synth/dpu_tile.v
	cd $$(realpath $(TILE)) && { $(EQCHECK) --config equiv_bad/job.yaml > equiv_bad/run.log 2>&1; \
	  test $$? -eq 1 || { echo "the equivalence check did not refute the swapped gate"; tail -5 equiv_bad/run.log; exit 1; }; }
	grep -h "Verdict\|suspect: _" $(EQUIV_BAD)/run.log
