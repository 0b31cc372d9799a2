# gate-level simulation of both levels, included by the root Makefile after the
# layout rules

ifndef SIM_MK
SIM_MK := 1

POPPY ?= poppy
SIM_SEED ?= 1
SIM := build/sim$(G)
SIM_OPTIONS := --timescale 1ns/1ps --threads $(THREADS) --seed $(SIM_SEED)
MACRO_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_64x64.sv

# the routed top once it exists, else the placed one
TILE_GATES := $(TILE)/views/dpu_tile.v
TOP_GATES := $(if $(wildcard $(TOP)/pnr/final.v),$(TOP)/pnr/final.v,$(TOP)/pnr/4_place.v)

$(TOP)/pnr/4_place.v: $(TOP)/pnr/4_place.odb flow/netlist.tcl
	FLOW_BUILD=$(TOP)/pnr FLOW_STAGE=4_place $(call pnr,flow/netlist.tcl,$(TOP)/pnr/netlist.log)

.PHONY: gate-sims scan-sim-tile scan-sim-top reset-sim-tile reset-sim-top \
  scan-sim-tile-bad scan-sim-rejects reset-sim-top-bad reset-sim-rejects rev-sim-top rev-sim-top-bad \
  rev-sim-rejects rev-rtl rev-rtl-rejects

gate-sims: scan-sim-tile scan-sim-top reset-sim-tile reset-sim-top rev-sim-top scan-sim-rejects reset-sim-rejects \
  rev-sim-rejects

# $(call cell_models,FOLDER,NETLISTS) writes the models of the cells that the
# netlists use into FOLDER/cells.v
define cell_models
	mkdir -p $(1)
	python3 scripts/liberty_cells.py --lib $(CELL_LIBS) --netlist $(2) --out $(1)/cells.v
endef

# $(call simulate,FOLDER,TESTBENCH,TOP,FILES,DEFINES,PLUSARGS) runs one bench
# and passes on exit 0 with its pass line
define simulate
	printf '%s\n' $(1)/cells.v $(MACRO_MODELS) $(4) $(5) tb/$(2).sv > $(1)/$(2).f
	$(POPPY) sim -f $(1)/$(2).f --top $(3) $(SIM_OPTIONS) $(6) > $(1)/$(2).log 2>&1 \
	  || { tail -20 $(1)/$(2).log; exit 1; }
	cat $(1)/$(2).log
endef

scan-sim-tile: $(TILE_GATES) scripts/liberty_cells.py scripts/scan_chains.py tb/scan_tb.sv
	$(call cell_models,$(SIM)/tile,$(TILE_GATES))
	python3 scripts/scan_chains.py --cells $(SIM)/tile/cells.v --netlist $(TILE_GATES) --top dpu_tile \
	  --domain clk=0,1 --out $(SIM)/tile/chains.args
	$(call simulate,$(SIM)/tile,scan_tb,scan_tb,$(TILE_GATES),,$$(cat $(SIM)/tile/chains.args))

scan-sim-top: $(TILE_GATES) $(TOP_GATES) scripts/liberty_cells.py scripts/scan_chains.py tb/scan_tb.sv
	$(call cell_models,$(SIM)/top,$(TILE_GATES) $(TOP_GATES))
	python3 scripts/scan_chains.py --cells $(SIM)/top/cells.v --netlist $(TOP_GATES) --top dpu_cluster \
	  --domain cfg_clk=0 --domain clk=1 --tile $(TILE_GATES) --tile-domain clk=0,1 --tile-chains 2 \
	  --out $(SIM)/top/chains.args
	$(call simulate,$(SIM)/top,scan_tb,scan_tb,$(TILE_GATES) $(TOP_GATES),+define+CLUSTER,$$(cat $(SIM)/top/chains.args))

reset-sim-tile: $(TILE_GATES) scripts/liberty_cells.py tb/reset_tb.sv
	$(call cell_models,$(SIM)/tile,$(TILE_GATES))
	$(call simulate,$(SIM)/tile,reset_tb,reset_tb,$(TILE_GATES))

reset-sim-top: $(TILE_GATES) $(TOP_GATES) scripts/liberty_cells.py tb/reset_tb.sv
	$(call cell_models,$(SIM)/top,$(TILE_GATES) $(TOP_GATES))
	$(call simulate,$(SIM)/top,reset_tb,reset_tb,$(TILE_GATES) $(TOP_GATES),+define+CLUSTER)

# REV as the routed top reads it: base revision 1, metal revision 0 for
# release 1.2
REV_EXPECT ?= 00000100

rev-sim-top: $(TILE_GATES) $(TOP_GATES) scripts/liberty_cells.py tb/rev_tb.sv
	$(call cell_models,$(SIM)/top,$(TILE_GATES) $(TOP_GATES))
	$(call simulate,$(SIM)/top,rev_tb,rev_tb,$(TILE_GATES) $(TOP_GATES),+define+CLUSTER,+rev=$(REV_EXPECT))

# the same netlist against a metal revision with its lowest bit flipped
rev-sim-top-bad: $(TILE_GATES) $(TOP_GATES) scripts/liberty_cells.py tb/rev_tb.sv
	$(call cell_models,$(SIM)/top_rev_bad,$(TILE_GATES) $(TOP_GATES))
	$(call simulate,$(SIM)/top_rev_bad,rev_tb,rev_tb,$(TILE_GATES) $(TOP_GATES),+define+CLUSTER,+rev=$$(printf '%08x' $$((0x$(REV_EXPECT) ^ 1))))

# a tile copy with the scan input of the register halfway along chain 0 left
# open; its scan simulation has to fail
scan-sim-tile-bad: $(TILE_GATES) scripts/liberty_cells.py scripts/scan_chains.py scripts/netlist_fault.py tb/scan_tb.sv
	$(call cell_models,$(SIM)/tile_bad,$(TILE_GATES))
	python3 scripts/netlist_fault.py cut-scan --chain 0 --cells $(SIM)/tile_bad/cells.v --netlist $(TILE_GATES) \
	  --top dpu_tile --out $(SIM)/tile_bad/dpu_tile.v
	python3 scripts/scan_chains.py --cells $(SIM)/tile_bad/cells.v --netlist $(SIM)/tile_bad/dpu_tile.v --top dpu_tile \
	  --domain clk=0,1 --out $(SIM)/tile_bad/chains.args
	$(call simulate,$(SIM)/tile_bad,scan_tb,scan_tb,$(SIM)/tile_bad/dpu_tile.v,,$$(cat $(SIM)/tile_bad/chains.args))

# a top copy in which the register behind op_ready loses its reset; its reset
# simulation has to fail. The tile's control outputs are register pipelines of
# its own idle inputs and settle without a reset, so the case is at the top.
reset-sim-top-bad: $(TILE_GATES) $(TOP_GATES) scripts/liberty_cells.py scripts/netlist_fault.py tb/reset_tb.sv
	$(call cell_models,$(SIM)/top_bad,$(TILE_GATES) $(TOP_GATES))
	python3 scripts/netlist_fault.py drop-reset --output op_ready --register 'u_job_seq\.state\[0\]\$$.*' \
	  --reset-register 'u_rst_.*stage2.*' \
	  --cells $(SIM)/top_bad/cells.v --netlist $(TOP_GATES) --top dpu_cluster --out $(SIM)/top_bad/dpu_cluster.v
	$(call simulate,$(SIM)/top_bad,reset_tb,reset_tb,$(TILE_GATES) $(SIM)/top_bad/dpu_cluster.v,+define+CLUSTER)

# each passes only when its bad case ends in exit 1 with the bench's failure
scan-sim-rejects:
	if $(MAKE) --no-print-directory scan-sim-tile-bad > $(SIM)/scan_bad.log 2>&1; then \
	  echo "the scan simulation passed a chain with an open link"; exit 1; fi
	grep -E "netlist_fault|SCAN FAIL|walking one" $(SIM)/scan_bad.log

reset-sim-rejects:
	if $(MAKE) --no-print-directory reset-sim-top-bad > $(SIM)/reset_bad.log 2>&1; then \
	  echo "the reset simulation passed a control register without reset"; exit 1; fi
	grep -E "netlist_fault|RESET FAIL" $(SIM)/reset_bad.log

# REV on the RTL, as released and with release 1.3's patched metal revision
REV_RTL := $(SIM)/rev_rtl
REV_ECO_PKG := build/eco-m1/rtl/dpu_rev_pkg.sv
REV_UNSET_PKG := tests/cases/rev_unset/dpu_rev_pkg.sv

# $(call rev_rtl_sim,PACKAGE,PLUSARGS,LOG) runs the bench's rev test with PACKAGE
# in place of rtl/dpu_rev_pkg.sv
define rev_rtl_sim
$(POPPY) sim --top dpu_tb --timescale 1ns/1ps --threads $(THREADS) --seed 1 -I rtl \
  $(patsubst rtl/dpu_rev_pkg.sv,$(1),$(GUARD_RTL)) $(GUARD_BENCH) +test=rev $(2) +period_ns=$(GUARD_PERIOD) > $(3) 2>&1
endef

rev-rtl: $(GUARD_RTL) $(GUARD_BENCH) $(REV_ECO_PKG)
	mkdir -p $(REV_RTL)
	$(call rev_rtl_sim,rtl/dpu_rev_pkg.sv,,$(REV_RTL)/release.log) || { tail -5 $(REV_RTL)/release.log; exit 1; }
	test "$$(tail -1 $(REV_RTL)/release.log)" = "BENCH PASS"
	$(call rev_rtl_sim,$(REV_ECO_PKG),+metal_rev=1,$(REV_RTL)/metal_1.log) || { tail -5 $(REV_RTL)/metal_1.log; exit 1; }
	test "$$(tail -1 $(REV_RTL)/metal_1.log)" = "BENCH PASS"
	echo "rev on the RTL: BENCH PASS for metal revision 0 and 1"

# a package that leaves REV at 0, as releases 1.0 and 1.1 read it, and the ECO
# package against the released value; both runs have to fail on REV
rev-rtl-rejects: $(GUARD_RTL) $(GUARD_BENCH) $(REV_ECO_PKG) $(REV_UNSET_PKG)
	mkdir -p $(REV_RTL)
	$(call rev_rtl_sim,$(REV_UNSET_PKG),,$(REV_RTL)/unset.log) || true
	test "$$(tail -1 $(REV_RTL)/unset.log)" != "BENCH PASS" || { echo "the bench passed a REV of 0"; exit 1; }
	grep -m 1 "REV after reset" $(REV_RTL)/unset.log
	$(call rev_rtl_sim,$(REV_ECO_PKG),,$(REV_RTL)/metal_1_bad.log) || true
	test "$$(tail -1 $(REV_RTL)/metal_1_bad.log)" != "BENCH PASS" || { echo "the bench passed metal revision 1 as 0"; exit 1; }
	grep -m 1 "REV after reset" $(REV_RTL)/metal_1_bad.log

rev-sim-rejects:
	mkdir -p $(SIM)
	if $(MAKE) --no-print-directory rev-sim-top-bad > $(SIM)/rev_bad.log 2>&1; then \
	  echo "the REV simulation passed a wrong metal revision"; exit 1; fi
	grep -E "error: REV|REV FAIL" $(SIM)/rev_bad.log

# START_LOST through the top's ports on a changed netlist, given as TOP_GATES:
# REV, and the bit set by a START while busy, kept through later traffic and a
# later job and by a written 0, and cleared by a written 1
LOST_EXPECT ?= 00000101
LOST_RELEASE_GATES ?= build/dpu_cluster/pnr/final.v

.PHONY: lost-sim-top lost-sim-rejects

lost-sim-top: $(TILE_GATES) $(TOP_GATES) scripts/liberty_cells.py tb/lost_tb.sv
	$(call cell_models,$(SIM)/top_lost,$(TILE_GATES) $(TOP_GATES))
	$(call simulate,$(SIM)/top_lost,lost_tb,lost_tb,$(TILE_GATES) $(TOP_GATES),,+rev=$(LOST_EXPECT))

# release 1.2's routed top reads metal revision 0 and has no START_LOST, so the
# same run has to fail on it
lost-sim-rejects:
	mkdir -p $(SIM)
	if $(MAKE) --no-print-directory lost-sim-top TOP_GATES=$(LOST_RELEASE_GATES) SIM=$(SIM)/lost_release \
	  > $(SIM)/lost_release.log 2>&1; then \
	  echo "the START_LOST simulation passed the release netlist"; exit 1; fi
	grep -E "error: (REV|START_LOST)|LOST FAIL" $(SIM)/lost_release.log

endif
