# gate-level simulation of both levels, included by the root Makefile after the
# layout rules

ifndef SIM_MK
SIM_MK := 1

POPPY ?= poppy
SIM_SEED ?= 1
SIM := build/sim$(G)
SIM_OPTIONS := --timescale 1ns/1ps --threads $(THREADS) --seed $(SIM_SEED)
MACRO_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_64x64.sv

# the routed top once it exists, else the placed one, and the logs of the
# stages that stitched their scan chains
TILE_GATES := $(TILE)/views/dpu_tile.v
TOP_GATES := $(if $(wildcard $(TOP)/pnr/final.v),$(TOP)/pnr/final.v,$(TOP)/pnr/4_place.v)
TILE_SCAN_RECORD := $(TILE)/pnr/place.log
TOP_SCAN_RECORD := $(TOP)/pnr/place.log

$(TOP)/pnr/4_place.v: $(TOP)/pnr/4_place.odb flow/netlist.tcl
	FLOW_BUILD=$(TOP)/pnr FLOW_STAGE=4_place $(call pnr,flow/netlist.tcl,$(@D)/netlist.log)

# $(call clock_period,SDC,CLOCK) is +CLOCK_period_ns=N from the clock's
# create_clock in SDC, whose times are in ps; a clock it does not find leaves
# the plusarg without a value, which the benches refuse
clock_period = +$(2)_period_ns=$(shell awk '$$1 == "create_clock" { name = ""; \
  for (i = 2; i < NF; i++) { if ($$i == "-name") name = $$(i + 1); if ($$i == "-period") period = $$(i + 1) } \
  if (name == "$(2)") print period / 1000 }' $(1))

TILE_CLOCKS := $(call clock_period,$(TILE_SDC),clk)
TOP_CLOCKS := $(call clock_period,$(TOP_SDC),clk) $(call clock_period,$(TOP_SDC),cfg_clk)
TILE_SHIFT_CLOCKS := $(call clock_period,constraints/dpu_tile$(G).shift.sdc,clk)
TOP_SHIFT_CLOCKS := $(call clock_period,constraints/dpu_cluster$(G).shift.sdc,clk) \
  $(call clock_period,constraints/dpu_cluster$(G).shift.sdc,cfg_clk)

# REV is the base revision of rtl/dpu_rev_pkg.sv and the metal revision of the
# netlist under test, by default the package's own
REV_PKG := rtl/dpu_rev_pkg.sv
METAL_REV ?= $(shell sed -n "s/.*METAL_REV = 8'd\([0-9][0-9]*\);.*/\1/p" $(REV_PKG))
REV_ARGS = $(if $(METAL_REV),+metal_rev=$(METAL_REV))

.PHONY: gate-sims scan-sim-tile scan-sim-top reset-sim-tile reset-sim-top rev-sim-top lost-sim-top \
  scan-sim-tile-bad reset-sim-top-bad rev-sim-top-bad rev-sim-top-ties lost-sim-top-bad short-reset-sim-top \
  scan-sim-rejects reset-sim-rejects rev-sim-rejects lost-sim-rejects rev-rtl rev-rtl-rejects

gate-sims: scan-sim-tile scan-sim-top reset-sim-tile reset-sim-top rev-sim-top lost-sim-top short-reset-sim-top \
  scan-sim-rejects reset-sim-rejects rev-sim-rejects lost-sim-rejects

# $(call cell_models,FOLDER,NETLISTS) writes the models of the cells that the
# netlists use into FOLDER/cells.v
define cell_models
	mkdir -p $(1)
	python3 scripts/liberty_cells.py --lib $(CELL_LIBS) --netlist $(2) --out $(1)/cells.v
endef

# $(call simulate,FOLDER,TESTBENCH,TOP,FILES,DEFINES,OPTIONS) runs one bench
# and passes on exit 0 with its pass line
define simulate
	printf '%s\n' $(1)/cells.v $(MACRO_MODELS) $(4) $(5) tb/$(2).sv > $(1)/$(2).f
	$(POPPY) sim -f $(1)/$(2).f --top $(3) $(SIM_OPTIONS) $(6) > $(1)/$(2).log 2>&1 \
	  || { tail -20 $(1)/$(2).log; exit 1; }
	cat $(1)/$(2).log
endef

# $(call tile_chains,FOLDER,NETLIST) and $(call top_chains,FOLDER,TILE,TOP)
# write the chain count, lengths, polarities and clocks into FOLDER/chains.f
define tile_chains
	python3 scripts/scan_chains.py --cells $(1)/cells.v --netlist $(2) --top dpu_tile \
	  --record $(TILE_SCAN_RECORD) --out $(1)/chains.f
endef

define top_chains
	python3 scripts/scan_chains.py --cells $(1)/cells.v --netlist $(3) --top dpu_cluster \
	  --record $(TOP_SCAN_RECORD) --tile $(2) --tile-record $(TILE_SCAN_RECORD) --out $(1)/chains.f
endef

scan-sim-tile: $(TILE_GATES) scripts/liberty_cells.py scripts/scan_chains.py tb/scan_tb.sv
	$(call cell_models,$(SIM)/tile,$(TILE_GATES))
	$(call tile_chains,$(SIM)/tile,$(TILE_GATES))
	$(call simulate,$(SIM)/tile,scan_tb,scan_tb,$(TILE_GATES),,-f $(SIM)/tile/chains.f $(TILE_SHIFT_CLOCKS))

scan-sim-top: $(TILE_GATES) $(TOP_GATES) scripts/liberty_cells.py scripts/scan_chains.py tb/scan_tb.sv
	$(call cell_models,$(SIM)/top,$(TILE_GATES) $(TOP_GATES))
	$(call top_chains,$(SIM)/top,$(TILE_GATES),$(TOP_GATES))
	$(call simulate,$(SIM)/top,scan_tb,scan_tb,$(TILE_GATES) $(TOP_GATES),+define+CLUSTER,-f $(SIM)/top/chains.f $(TOP_SHIFT_CLOCKS))

reset-sim-tile: $(TILE_GATES) scripts/liberty_cells.py tb/reset_tb.sv
	$(call cell_models,$(SIM)/tile,$(TILE_GATES))
	$(call simulate,$(SIM)/tile,reset_tb,reset_tb,$(TILE_GATES),,$(TILE_CLOCKS))

reset-sim-top: $(TILE_GATES) $(TOP_GATES) scripts/liberty_cells.py tb/reset_tb.sv
	$(call cell_models,$(SIM)/top,$(TILE_GATES) $(TOP_GATES))
	$(call simulate,$(SIM)/top,reset_tb,reset_tb,$(TILE_GATES) $(TOP_GATES),+define+CLUSTER,$(TOP_CLOCKS))

rev-sim-top: $(TILE_GATES) $(TOP_GATES) $(REV_PKG) scripts/liberty_cells.py tb/rev_tb.sv
	$(call cell_models,$(SIM)/top_rev,$(TILE_GATES) $(TOP_GATES))
	$(call simulate,$(SIM)/top_rev,rev_tb,rev_tb,$(TILE_GATES) $(TOP_GATES) $(REV_PKG),,$(TOP_CLOCKS) $(REV_ARGS))

# START_LOST through the top's ports: REV, and the bit set by a START while
# busy, kept through later traffic and a later job and by a written 0, and
# cleared by a written 1
lost-sim-top: $(TILE_GATES) $(TOP_GATES) $(REV_PKG) scripts/liberty_cells.py tb/lost_tb.sv
	$(call cell_models,$(SIM)/top_lost,$(TILE_GATES) $(TOP_GATES))
	$(call simulate,$(SIM)/top_lost,lost_tb,lost_tb,$(TILE_GATES) $(TOP_GATES) $(REV_PKG),,$(TOP_CLOCKS) $(REV_ARGS))

# bad cases, each made from the netlists under test

# a tile copy with the scan input of the register halfway along chain 0 left
# open
scan-sim-tile-bad: $(TILE_GATES) scripts/liberty_cells.py scripts/scan_chains.py \
  scripts/netlist_fault.py tb/scan_tb.sv
	$(call cell_models,$(SIM)/tile_bad,$(TILE_GATES))
	python3 scripts/netlist_fault.py cut-scan --chain 0 --cells $(SIM)/tile_bad/cells.v --netlist $(TILE_GATES) \
	  --top dpu_tile --out $(SIM)/tile_bad/dpu_tile.v
	$(call tile_chains,$(SIM)/tile_bad,$(SIM)/tile_bad/dpu_tile.v)
	$(call simulate,$(SIM)/tile_bad,scan_tb,scan_tb,$(SIM)/tile_bad/dpu_tile.v,,-f $(SIM)/tile_bad/chains.f $(TILE_SHIFT_CLOCKS))

# a top copy in which the register behind op_ready loses its reset. The tile's
# control outputs are register pipelines of its own idle inputs and settle
# without a reset, so the case is at the top. The top's units take the
# synchronizer's output and its copy two registers on, so both hold the
# released reset.
reset-sim-top-bad: $(TILE_GATES) $(TOP_GATES) scripts/liberty_cells.py scripts/netlist_fault.py tb/reset_tb.sv
	$(call cell_models,$(SIM)/top_bad,$(TILE_GATES) $(TOP_GATES))
	python3 scripts/netlist_fault.py drop-reset --output op_ready --register 'u_job_seq\.state\[0\]\$$.*' \
	  --reset-register 'u_rst_.*stage2.*' 'core_rst_tail.*' \
	  --cells $(SIM)/top_bad/cells.v --netlist $(TOP_GATES) --top dpu_cluster --out $(SIM)/top_bad/dpu_cluster.v
	$(call simulate,$(SIM)/top_bad,reset_tb,reset_tb,$(TILE_GATES) $(SIM)/top_bad/dpu_cluster.v,+define+CLUSTER,$(TOP_CLOCKS))

# the top against a metal revision with its lowest bit flipped
rev-sim-top-bad: $(TILE_GATES) $(TOP_GATES) $(REV_PKG) scripts/liberty_cells.py tb/rev_tb.sv
	$(call cell_models,$(SIM)/top_rev_bad,$(TILE_GATES) $(TOP_GATES))
	$(call simulate,$(SIM)/top_rev_bad,rev_tb,rev_tb,$(TILE_GATES) $(TOP_GATES) $(REV_PKG),,$(TOP_CLOCKS) \
	  $(if $(METAL_REV),+metal_rev=$$(($(METAL_REV) ^ 1))))

# a top copy with the tie cells of metal revision bit 0 swapped
rev-sim-top-ties: $(TILE_GATES) $(TOP_GATES) $(REV_PKG) scripts/liberty_cells.py scripts/netlist_fault.py tb/rev_tb.sv
	$(call cell_models,$(SIM)/top_rev_ties,$(TILE_GATES) $(TOP_GATES))
	python3 scripts/netlist_fault.py swap-ties --bit 0 --cells $(SIM)/top_rev_ties/cells.v --netlist $(TOP_GATES) \
	  --top dpu_cluster --out $(SIM)/top_rev_ties/dpu_cluster.v
	$(call simulate,$(SIM)/top_rev_ties,rev_tb,rev_tb,$(TILE_GATES) $(SIM)/top_rev_ties/dpu_cluster.v $(REV_PKG),,\
	  $(TOP_CLOCKS) $(REV_ARGS))

# a top copy whose START_LOST register never sets
lost-sim-top-bad: $(TILE_GATES) $(TOP_GATES) $(REV_PKG) scripts/liberty_cells.py scripts/netlist_fault.py tb/lost_tb.sv
	$(call cell_models,$(SIM)/top_lost_bad,$(TILE_GATES) $(TOP_GATES))
	python3 scripts/netlist_fault.py stuck-register --register 'u_reg_port\.start_lost\$$.*' --value 0 \
	  --cells $(SIM)/top_lost_bad/cells.v --netlist $(TOP_GATES) --top dpu_cluster --out $(SIM)/top_lost_bad/dpu_cluster.v
	$(call simulate,$(SIM)/top_lost_bad,lost_tb,lost_tb,$(TILE_GATES) $(SIM)/top_lost_bad/dpu_cluster.v $(REV_PKG),,\
	  $(TOP_CLOCKS) $(REV_ARGS))

# each passes only when its bad cases end in exit 1 with the bench's own
# failure
scan-sim-rejects:
	mkdir -p $(SIM)
	if $(MAKE) --no-print-directory scan-sim-tile-bad > $(SIM)/scan_bad.log 2>&1; then \
	  echo "the scan simulation passed a chain with an open link"; exit 1; fi
	grep "^netlist_fault" $(SIM)/scan_bad.log
	grep -E "^error: chain 0 does not pass a single one" $(SIM)/scan_bad.log
	grep "SCAN FAIL" $(SIM)/scan_bad.log

reset-sim-rejects:
	mkdir -p $(SIM)
	if $(MAKE) --no-print-directory reset-sim-top-bad > $(SIM)/reset_bad.log 2>&1; then \
	  echo "the reset simulation passed a control register without reset"; exit 1; fi
	grep "^netlist_fault" $(SIM)/reset_bad.log
	grep "RESET FAIL" $(SIM)/reset_bad.log

rev-sim-rejects:
	mkdir -p $(SIM)
	if $(MAKE) --no-print-directory rev-sim-top-bad > $(SIM)/rev_bad.log 2>&1; then \
	  echo "the REV simulation passed a wrong metal revision"; exit 1; fi
	grep -E "^error: REV after reset" $(SIM)/rev_bad.log
	if $(MAKE) --no-print-directory rev-sim-top-ties > $(SIM)/rev_ties.log 2>&1; then \
	  echo "the REV simulation passed a netlist with a swapped tie pair"; exit 1; fi
	grep "^netlist_fault" $(SIM)/rev_ties.log
	grep -E "^error: REV after reset" $(SIM)/rev_ties.log
	if $(MAKE) --no-print-directory rev-sim-top METAL_REV= SIM=$(SIM)/rev_unset > $(SIM)/rev_unset.log 2>&1; then \
	  echo "the REV simulation passed without a metal revision"; exit 1; fi
	grep -E "REV FAIL: no \+metal_rev" $(SIM)/rev_unset.log

lost-sim-rejects:
	mkdir -p $(SIM)
	if $(MAKE) --no-print-directory lost-sim-top-bad > $(SIM)/lost_bad.log 2>&1; then \
	  echo "the START_LOST simulation passed a register that never sets"; exit 1; fi
	grep "^netlist_fault" $(SIM)/lost_bad.log
	grep -E "^error: START_LOST after a START while busy" $(SIM)/lost_bad.log

# REV on the RTL at the package's metal revision and at metal revision 1 of
# the same base, from a copy of the package with METAL_REV set to 1
REV_RTL := $(SIM)/rev_rtl
REV_METAL_1_PKG := $(REV_RTL)/metal_1/dpu_rev_pkg.sv
REV_UNSET_PKG := tests/cases/rev_unset/dpu_rev_pkg.sv

$(REV_METAL_1_PKG): $(REV_PKG)
	mkdir -p $(@D)
	sed "s/METAL_REV = 8'd[0-9]*;/METAL_REV = 8'd1;/" $< > $@
	grep -q "METAL_REV = 8'd1;" $@

# $(call rev_rtl_sim,PACKAGE,PLUSARGS,LOG) runs the bench's rev test with PACKAGE
# in place of rtl/dpu_rev_pkg.sv
define rev_rtl_sim
$(POPPY) sim --top dpu_tb --timescale 1ns/1ps --threads $(THREADS) --seed 1 -I rtl \
  $(patsubst rtl/dpu_rev_pkg.sv,$(1),$(GUARD_RTL)) $(GUARD_BENCH) +test=rev $(2) +period_ns=$(GUARD_PERIOD) > $(3) 2>&1
endef

rev-rtl: $(GUARD_RTL) $(GUARD_BENCH) $(REV_METAL_1_PKG)
	mkdir -p $(REV_RTL)
	$(call rev_rtl_sim,rtl/dpu_rev_pkg.sv,+metal_rev=$(METAL_REV),$(REV_RTL)/release.log) || { tail -5 $(REV_RTL)/release.log; exit 1; }
	test "$$(tail -1 $(REV_RTL)/release.log)" = "BENCH PASS"
	$(call rev_rtl_sim,$(REV_METAL_1_PKG),+metal_rev=1,$(REV_RTL)/metal_1.log) || { tail -5 $(REV_RTL)/metal_1.log; exit 1; }
	test "$$(tail -1 $(REV_RTL)/metal_1.log)" = "BENCH PASS"
	echo "rev on the RTL: BENCH PASS for metal revision $(METAL_REV) and 1"

# a package that leaves REV at 0, as releases 1.0 and 1.1 read it, and the
# metal revision 1 package against the package's own value; both runs have to
# fail on REV
rev-rtl-rejects: $(GUARD_RTL) $(GUARD_BENCH) $(REV_METAL_1_PKG) $(REV_UNSET_PKG)
	mkdir -p $(REV_RTL)
	$(call rev_rtl_sim,$(REV_UNSET_PKG),+metal_rev=$(METAL_REV),$(REV_RTL)/unset.log) || true
	test "$$(tail -1 $(REV_RTL)/unset.log)" != "BENCH PASS" || { echo "the bench passed a REV of 0"; exit 1; }
	grep -m 1 "REV after reset" $(REV_RTL)/unset.log
	$(call rev_rtl_sim,$(REV_METAL_1_PKG),+metal_rev=$(METAL_REV),$(REV_RTL)/metal_1_bad.log) || true
	test "$$(tail -1 $(REV_RTL)/metal_1_bad.log)" != "BENCH PASS" || { echo "the bench passed metal revision 1 as $(METAL_REV)"; exit 1; }
	grep -m 1 "REV after reset" $(REV_RTL)/metal_1_bad.log

# resets of the least length on the RTL at both grades' periods, in a bench of
# their own, and copies of the RTL with one repair each undone, which that
# repair's test has to fail
SHORT_RESET := build/short_reset
SHORT_RESET_BENCH := $(filter-out tb/dpu_checks.sv tb/dpu_tb.sv,$(GUARD_BENCH)) tests/reset/short_reset_tb.sv
SHORT_RESET_TESTS := core_drain cfg_request core_pass
SHORT_RESET_PERIODS := 1.176 1.0

.PHONY: short-reset short-reset-rejects short-reset-drain-rejects short-reset-cfg-rejects short-reset-pass-rejects

# $(call short_reset_sim,FILES,TEST,PERIOD,LOG) passes on exit 0 with the pass
# line last
define short_reset_sim
$(POPPY) sim --top short_reset_tb --timescale 1ns/1ps --threads $(THREADS) --seed 1 -I rtl $(1) \
  +test=$(2) +period_ns=$(3) > $(4) 2>&1 && test "$$(tail -1 $(4))" = "BENCH PASS"
endef

short-reset: $(GUARD_RTL) $(SHORT_RESET_BENCH)
	mkdir -p $(SHORT_RESET)/rtl
	for period in $(SHORT_RESET_PERIODS); do for test in $(SHORT_RESET_TESTS); do \
	  log=$(SHORT_RESET)/rtl/$$test.$$period.log; \
	  $(call short_reset_sim,$(GUARD_RTL) $(SHORT_RESET_BENCH),$$test,$$period,$$log) || { tail -5 $$log; exit 1; }; \
	  echo "$$test at $$period ns: BENCH PASS"; \
	done; done

# $(call short_reset_bites,FOLDER,ORIGINAL,COPY,TEST,MESSAGE) passes only when
# the run on the copy fails with the message
define short_reset_bites
	if $(call short_reset_sim,$(patsubst $(2),$(3),$(GUARD_RTL)) $(SHORT_RESET_BENCH),$(4),$(GUARD_PERIOD),$(1)/sim.log); then \
	  echo "the bench passed the copy in $(1)"; exit 1; fi
	grep -m 1 "$(5)" $(1)/sim.log
endef

# the top's units released with the synchronizer, two cycles before the tiles
$(SHORT_RESET)/drain/dpu_cluster.sv: rtl/dpu_cluster.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "logic [1:0] core_rst_tail;" --old "core_rst_sync_n & core_rst_tail[1]" \
	  --new "core_rst_sync_n"

short-reset-drain-rejects: $(SHORT_RESET)/drain/dpu_cluster.sv $(GUARD_RTL) $(SHORT_RESET_BENCH)
	$(call short_reset_bites,$(SHORT_RESET)/drain,rtl/dpu_cluster.sv,$<,core_drain,with no job started since the core reset)

# the register-port reset's copy in clk taken from the pin alone
$(SHORT_RESET)/cfg/dpu_cluster.sv: rtl/dpu_cluster.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "reset_sync u_rst_cfg_core" --old "(cfg_rst_n & cfg_rst_sync_n)" \
	  --new "(cfg_rst_n)"

short-reset-cfg-rejects: $(SHORT_RESET)/cfg/dpu_cluster.sv $(GUARD_RTL) $(SHORT_RESET_BENCH)
	$(call short_reset_bites,$(SHORT_RESET)/cfg,rtl/dpu_cluster.sv,$<,cfg_request,input B)
	grep -m 1 "input A" $(SHORT_RESET)/cfg/sim.log

# the row-switch checks judged from the first cycle after a reset
$(SHORT_RESET)/pass/acc_store.sv: rtl/acc_store.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $(@D)/acc_store_use.sv --after "read port hazards" --old " && run_cycles >= 3'd4" \
	  --new ""
	python3 scripts/mutant_copy.py $(@D)/acc_store_use.sv $@ --after "g_overtake" --old " && run_cycles >= 3'(k)" --new ""

short-reset-pass-rejects: $(SHORT_RESET)/pass/acc_store.sv $(GUARD_RTL) $(SHORT_RESET_BENCH)
	$(call short_reset_bites,$(SHORT_RESET)/pass,rtl/acc_store.sv,$<,core_pass,row-switch read not used exactly 4 cycles)

short-reset-rejects: short-reset-drain-rejects short-reset-cfg-rejects short-reset-pass-rejects

# the same bench on the routed netlists, at the grade's clock period
SHORT_RESET_GATE_PERIOD = $(lastword $(subst =, ,$(call clock_period,$(TOP_SDC),clk)))

short-reset-sim-top: $(TILE_GATES) $(TOP_GATES) scripts/liberty_cells.py tests/reset/short_reset_tb.sv
	$(call cell_models,$(SIM)/top_short_reset,$(TILE_GATES) $(TOP_GATES))
	for test in $(SHORT_RESET_TESTS); do \
	  log=$(SIM)/top_short_reset/$$test.log; \
	  $(call short_reset_sim,$(SIM)/top_short_reset/cells.v $(MACRO_MODELS) $(TILE_GATES) $(TOP_GATES) \
	    tests/reset/short_reset_tb.sv,$$test,$(SHORT_RESET_GATE_PERIOD),$$log) || { tail -20 $$log; exit 1; }; \
	  echo "$$test on the routed netlists at $(SHORT_RESET_GATE_PERIOD) ns: BENCH PASS"; \
	done

endif
