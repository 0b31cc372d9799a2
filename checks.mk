# project checks of the targets that sign-off does not measure, and the whole
# sign-off of both levels

include tools/unit.mk

SIGNOFF_OUT := build/signoff
# nothing is pending, so every whole run applies the release bars
SIGNOFF_FLAGS ?= --release
TILE_REPORT ?= $(SIGNOFF_OUT)/dpu_tile$(G)/report.json
TOP_SIGNOFF ?= build/signoff_top$(G)
TOP_REPORT ?= $(TOP_SIGNOFF)/report.json

PROJECT_CHECKS := check-routed-targets check-slvt check-channels check-ir-sum check-latency check-reset-paths \
  check-spares check-release-abstract $(if $(GRADE),check-ir-scaled)
CHECK_REJECTS := check-routed-targets-rejects check-slvt-rejects check-channels-rejects check-ir-sum-rejects \
  check-latency-rejects check-reset-paths-rejects check-tile-power-rejects handoff-rejects \
  check-release-abstract-rejects check-ir-scaled-rejects check-spares-rejects check-extraction-rejects \
  check-hold-count-rejects reg-map-rejects baseline-figures-rejects recovery-figures-rejects check-macro-clock-rejects \
  clock-power-tables-rejects

.PHONY: signoff signoff-steps signoff-tile-run signoff-top-run signoff-flat-timing project-checks checks-rejects check-spares-tile $(PROJECT_CHECKS) \
  $(CHECK_REJECTS)

# the checks read the layouts and reports as they stand, and build nothing, so
# that a check never starts a layout run of its own
check-routed-targets:
	FLOW_LEVEL=dpu_tile FLOW_BUILD=$(TILE)/pnr FLOW_DEF=$(TILE)/pnr/final.def FLOW_MACROS=build/macros/dpu_tile.macros \
	  openroad -threads $(THREADS) -exit scripts/check_targets.tcl

check-slvt:
	python3 scripts/check_slvt.py --level dpu_tile $(TILE)/pnr/final.def \
	  $(if $(wildcard $(TOP)/pnr/final.def),--level dpu_cluster $(TOP)/pnr/final.def)

check-channels:
	python3 scripts/check_channels.py --lef $(TILE_VIEWS)/dpu_tile.lef \
	  $(firstword $(wildcard $(TOP)/pnr/final.def) $(TOP)/pnr/placed.def)

check-ir-sum:
	python3 scripts/check_ir_sum.py --netlist $(TOP)/synth/dpu_cluster.v $(TILE_REPORT) $(TOP_REPORT)

check-latency: $(TILE_UNIT)/sim.log
	python3 scripts/check_latency.py $<

# in the functional mode the reset ports reach the first register of their
# synchronizers and nothing else
check-reset-paths:
	RESET_NETLIST=$(TOP)/synth/dpu_cluster.v RESET_SDC=$(TOP_SDC) \
	  RESET_MACROS=build/macros/dpu_cluster.macros RESET_TILE_LEF=$(TILE_VIEWS)/dpu_tile.lef \
	  RESET_TILE_LIB=$(TILE_VIEW) RESET_TOP=dpu_cluster RESET_PORTS="rst_n cfg_rst_n" \
	  openroad -threads $(THREADS) -exit scripts/check_reset_paths.tcl

# every build has release 1.0's abstract at both levels, and its macros stand
# where release 1.0 has them, as the committed reference files give them
REFERENCE := reference/release-1.0

check-release-abstract:
	python3 scripts/check_release_abstract.py --macro dpu_tile \
	  --release-lef $(REFERENCE)/dpu_tile.lef --build-lef $(TILE_VIEWS)/dpu_tile.lef \
	  --release-def $(REFERENCE)/dpu_tile.def --build-def $(TILE)/pnr/final.def \
	  --masters fakeram_256x64 fakeregfile_64x64
	python3 scripts/check_release_abstract.py --macro dpu_cluster \
	  --release-lef $(REFERENCE)/dpu_cluster.lef --build-lef $(TOP_VIEWS)/dpu_cluster.lef \
	  --release-def $(REFERENCE)/dpu_cluster.def --build-def $(TOP)/pnr/final.def \
	  --masters fakeram_256x64 dpu_tile

# spare groups and metal-revision tie pairs of each level; the tile's on its
# routed layout once it exists, else the placed one, and the top's on its
# routed layout. The maps go to build/spares.
SPARE_LEFS := $(foreach vt,L R SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARES_TILE_DEF ?= $(firstword $(wildcard $(TILE)/pnr/final.def) $(TILE)/pnr/placed.def)

check-spares-tile:
	mkdir -p build/spares$(G)
	python3 scripts/spare_map.py --level dpu_tile --def $(SPARES_TILE_DEF) $(SPARE_LEFS) \
	  $$(awk '{print "--lef", $$2}' build/macros/dpu_tile.macros) \
	  --json build/spares$(G)/dpu_tile.json --text build/spares$(G)/dpu_tile.txt

check-spares: check-spares-tile
	python3 scripts/spare_map.py --level dpu_cluster --def $(TOP)/pnr/final.def $(SPARE_LEFS) \
	  $$(awk '{print "--lef", $$2}' $(TOP)/pnr/dpu_cluster.macros) \
	  --json build/spares$(G)/dpu_cluster.json --text build/spares$(G)/dpu_cluster.txt

project-checks: $(PROJECT_CHECKS)

# each check is seen to fail on a bad input of its own

# the routed tile with one row added far to the east, which widens its core,
# and no pending list to excuse the utilization miss
check-routed-targets-rejects:
	mkdir -p build/rejects
	sed '0,/^ROW /s//ROW ROW_WIDE asap7sc7p5t 300024 2160 N DO 1 BY 1 STEP 54 0 ;\nROW /' \
	  $(TILE)/pnr/final.def > build/rejects/wide_core.def
	! cmp -s $(TILE)/pnr/final.def build/rejects/wide_core.def
	! FLOW_LEVEL=dpu_tile FLOW_BUILD=$(TILE)/pnr FLOW_DEF=build/rejects/wide_core.def FLOW_PENDING=/dev/null \
	  FLOW_MACROS=build/macros/dpu_tile.macros openroad -threads $(THREADS) -exit scripts/check_targets.tcl \
	  > build/rejects/routed_targets.log 2>&1
	grep "targets: utilization .*, not within 2 points of 53%" build/rejects/routed_targets.log

check-slvt-rejects:
	mkdir -p build/rejects
	! python3 scripts/check_slvt.py --level dpu_tile tests/cases/slvt_share/dpu_tile.def > build/rejects/slvt.log 2>&1
	grep "SLVT 30.0% of 10 cells, above 28%" build/rejects/slvt.log

check-channels-rejects:
	mkdir -p build/rejects
	! python3 scripts/check_channels.py --lef tests/cases/wide_channel/dpu_tile.lef \
	  tests/cases/wide_channel/dpu_cluster.def > build/rejects/channels.log 2>&1
	grep "channel of 10.800 um, wider than 10 um" build/rejects/channels.log

check-ir-sum-rejects:
	mkdir -p build/rejects
	! python3 scripts/check_ir_sum.py tests/cases/ir_sum/dpu_tile/report.json \
	  tests/cases/ir_sum/dpu_cluster/report.json > build/rejects/ir_sum.log 2>&1
	grep "VDD: drops of the levels add to 2.030%, above 2%" build/rejects/ir_sum.log

# the top's power analysis with each tile's power counted as zero
check-tile-power-rejects:
	mkdir -p build/rejects
	! python3 scripts/check_ir_sum.py tests/cases/tile_power/dpu_tile/report.json \
	  tests/cases/tile_power/dpu_cluster/report.json > build/rejects/tile_power.log 2>&1
	grep "macro power 24.135 mW is below 24.000 mW of buffer macros and 4 tiles of 42.507 mW" build/rejects/tile_power.log

# the bench's own output with its first row-switch read a cycle late
check-latency-rejects: $(TILE_UNIT)/sim.log
	mkdir -p build/rejects
	sed '0,/^row_switch_latency 4 /s//row_switch_latency 5 /' $< > build/rejects/late_read.log
	! cmp -s $< build/rejects/late_read.log
	! python3 scripts/check_latency.py build/rejects/late_read.log > build/rejects/latency.log 2>&1
	grep "were used 5 cycles after their issue, not 4" build/rejects/latency.log

# a synchronizer of flops with an asynchronous clear, whose output reaches the
# data of an ordinary register through a gate
check-reset-paths-rejects:
	mkdir -p build/rejects
	! RESET_NETLIST=tests/cases/reset_paths/reset_bad.v RESET_SDC=tests/cases/reset_paths/reset_bad.sdc \
	  RESET_TOP=reset_bad RESET_PORTS=rst_n openroad -threads $(THREADS) -exit scripts/check_reset_paths.tcl \
	  > build/rejects/reset_paths.log 2>&1
	grep 'rst_n -> busy\$$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_R): not allowed' build/rejects/reset_paths.log

# an abstract with one pin moved and a layout with one macro moved
check-release-abstract-rejects:
	mkdir -p build/rejects
	! python3 scripts/check_release_abstract.py --macro abstract_bad \
	  --release-lef tests/cases/release_abstract/release.lef --build-lef tests/cases/release_abstract/grade.lef \
	  --release-def tests/cases/release_abstract/release.def --build-def tests/cases/release_abstract/grade.def \
	  --masters fakeram_256x64 > build/rejects/release_abstract.log 2>&1
	grep "pin a has M3 2.448 0 2.466 0.288 in the build only" build/rejects/release_abstract.log
	grep "macro u_mem stands at (2160 4320) N in the build, (2160 2160) N in release 1.0" build/rejects/release_abstract.log

# a group without an AOI22, a spare input on a logic net, a spare output with a
# load, too many spares for the logic, and a tie pair one site apart
check-spares-rejects:
	mkdir -p build/rejects
	! python3 scripts/spare_map.py --level dpu_tile --def tests/cases/spares/dpu_tile.def $(SPARE_LEFS) \
	  --json build/rejects/spares.json --text build/rejects/spares.txt > build/rejects/spares.log 2>&1
	grep "group 00 lacks an AOI22 or OAI22" build/rejects/spares.log
	grep "spare_g00_nand2_1/B is on n1, not a tie net" build/rejects/spares.log
	grep "spare_g00_inv_1/Y drives n2" build/rejects/spares.log
	grep "spares are 111.11% of 9 logic cells, outside 1-2%" build/rejects/spares.log
	grep "tie pair u_reg_port.u_metal_rev.g_bit\[0\].u_tie_\* does not abut" build/rejects/spares.log
	! grep "^spares: .*g_bit\[1\]" build/rejects/spares.log

# a placed layout of two inverters without a routed wire
check-extraction-rejects:
	mkdir -p build/rejects
	: > build/rejects/no_macros
	! FLOW_MACROS=build/rejects/no_macros FLOW_DEF=tests/cases/unrouted_extraction/unrouted.def \
	  FLOW_SPEF=build/rejects/unrouted.spef openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl \
	  > build/rejects/extraction.log 2>&1
	grep "extraction: no routed net in tests/cases/unrouted_extraction/unrouted.def" build/rejects/extraction.log

# a layout with a hold buffer that drives nothing, beside buffers that serve an
# input port, registers through an inverter or a gate, and scan inputs, and the
# same layout with its hold buffers renamed
HOLD_CASE := FLOW_LEVEL=dpu_tile FLOW_BUILD=build/rejects FLOW_MACROS=build/rejects/no_macros FLOW_CORNERS=FF \
  FLOW_SDC=tests/cases/hold_count/hold_count.sdc

check-hold-count-rejects:
	mkdir -p build/rejects
	: > build/rejects/no_macros
	! $(HOLD_CASE) FLOW_DEF=tests/cases/hold_count/hold_count.def \
	  $(PNR) -threads 1 -exit scripts/hold_count.tcl > build/rejects/hold_count.log 2>&1
	grep "cannot classify hold3: drives no pin" build/rejects/hold_count.log
	grep "1 of 6 hold buffers unclassified" build/rejects/hold_count.log
	grep "input ports: d_in: 1 hold buffers serving 1 endpoints" build/rejects/hold_count.log
	grep "others: into ff2: 1 hold buffers" build/rejects/hold_count.log
	grep "others: into ff3: 1 hold buffers" build/rejects/hold_count.log
	grep "scan: shift: 1 hold buffers serving 1 endpoints" build/rejects/hold_count.log
	grep "scan: scan_in ports: 1 hold buffers serving 2 endpoints" build/rejects/hold_count.log
	sed 's/\<hold\([0-9]\)/spare\1/g' tests/cases/hold_count/hold_count.def > build/rejects/no_hold.def
	! grep -q "\<hold[0-9]" build/rejects/no_hold.def
	! $(HOLD_CASE) FLOW_DEF=build/rejects/no_hold.def \
	  $(PNR) -threads 1 -exit scripts/hold_count.tcl > build/rejects/no_hold.log 2>&1
	grep "no hold buffers in hold_count" build/rejects/no_hold.log

# a memory behind a clock gate three buffers from the clock port, a memory
# clocked from the tree without a gate, and a gate one buffer from the port
MACRO_CLOCK_CASE := FLOW_LEVEL=dpu_tile FLOW_BUILD=build/rejects FLOW_MACROS=build/macros/dpu_tile.macros \
  FLOW_CORNERS=FF FLOW_MACRO_CLOCK_LEVEL=1
macro_clock_case = $(MACRO_CLOCK_CASE) FLOW_DEF=tests/cases/macro_clock/$(1).def \
  $(PNR) -threads 1 -exit tests/cases/macro_clock/advance.tcl > build/rejects/macro_clock_$(1).log 2>&1

check-macro-clock-rejects: build/macros/dpu_tile.macros
	mkdir -p build/rejects
	$(call macro_clock_case,good)
	grep "macro clocks: 1 clock gates on 1 buffers from tree level 1" build/rejects/macro_clock_good.log
	! $(call macro_clock_case,no_gate)
	grep "macro clocks: no clock gate drives a macro clock pin" build/rejects/macro_clock_no_gate.log
	! $(call macro_clock_case,near_root)
	grep "macro clocks: gate is too near the root for level 1" build/rejects/macro_clock_near_root.log

checks-rejects: $(CHECK_REJECTS)

# Both levels are built to GDS and views, and the top's reports are written on
# the parasitics of sign-off's extraction, and a failed build ends the run. The
# steps after it run one at a time and all of them run, so the target fails
# after the last one if any failed. The tile's run goes to build/signoff/dpu_tile
# because the top's levels check looks for it there.
signoff:
	$(MAKE) all top-gds top-views
	$(MAKE) top-reports tile-hold
	$(MAKE) -k signoff-steps

.NOTPARALLEL: signoff-steps
signoff-steps: signoff-tile-run signoff-top-run $(PROJECT_CHECKS) handoff integration-notes-check \
  signoff-flat-timing gate-sims short-reset short-reset-rejects shift-paths $(if $(GRADE),,shift-paths-rejects)

# flat timing reads the sign-off runs' netlists and parasitics, which exist
# only once the runs above are done
signoff-flat-timing:
	$(MAKE) --no-print-directory flat-timing

signoff-top-run:
	signoff run signoff/dpu_cluster$(G).toml $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF)

signoff-tile-run:
	signoff run signoff/dpu_tile$(G).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dpu_tile$(G)

# worst setup path of the scan shift mode at the top, with its exception, and
# worst path of the shift itself, on a sign-off run's layout and parasitics.
# SHIFT_SIGNOFF and SHIFT_TILE_VIEW may name another run and its tile's view,
# with SHIFT_OUT apart.
SHIFT_SIGNOFF ?= build/signoff_top$(G)
SHIFT_TILE_VIEW ?= $(TILE_VIEW)
SHIFT_SDC ?= constraints/dpu_cluster$(G).shift.sdc
SHIFT_OUT ?= build/shift_paths$(G)
SHIFT_RUN = SHIFT_SIGNOFF=$(SHIFT_SIGNOFF) SHIFT_TILE_VIEW=$(SHIFT_TILE_VIEW) \
  SHIFT_MACRO_LIBS=$(MACRO_POWER)/fakeram_256x64.lib openroad -no_splash -no_init -threads $(THREADS) \
  -exit scripts/shift_paths.tcl

.PHONY: shift-paths shift-paths-rejects

shift-paths: build/macros/power/fakeram_256x64.lib
	mkdir -p $(SHIFT_OUT)
	SHIFT_SDC=$(SHIFT_SDC) SHIFT_WORK=$(SHIFT_OUT)/liberty $(SHIFT_RUN) > $(SHIFT_OUT)/paths.log 2>&1 \
	  || { grep "^shift\|Error" $(SHIFT_OUT)/paths.log; exit 1; }
	{ echo "# make shift-paths$(if $(GRADE), GRADE=$(GRADE)) SHIFT_SIGNOFF=$(SHIFT_SIGNOFF)"; \
	  grep "^shift" $(SHIFT_OUT)/paths.log; echo; sed -n '/^Startpoint/,$$p' $(SHIFT_OUT)/paths.log; } > $(SHIFT_OUT)/paths.rpt
	grep "^shift" $(SHIFT_OUT)/paths.rpt

# scan_en at its capture value, no clock, and every chain end false
shift-paths-rejects: build/macros/power/fakeram_256x64.lib
	$(if $(GRADE),$(error the cases are written for the 850 MHz top, without GRADE))
	mkdir -p $(SHIFT_OUT)/rejects
	! SHIFT_SDC=tests/cases/shift_paths/capture.sdc SHIFT_WORK=$(SHIFT_OUT)/rejects/liberty $(SHIFT_RUN) \
	  > $(SHIFT_OUT)/rejects/capture.log 2>&1
	grep "shift: scan_en is not held at 1 in tests/cases/shift_paths/capture.sdc" $(SHIFT_OUT)/rejects/capture.log
	! SHIFT_SDC=tests/cases/shift_paths/no_clocks.sdc SHIFT_WORK=$(SHIFT_OUT)/rejects/liberty $(SHIFT_RUN) \
	  > $(SHIFT_OUT)/rejects/no_clocks.log 2>&1
	grep "shift: no timed setup path in shift mode" $(SHIFT_OUT)/rejects/no_clocks.log
	! SHIFT_SDC=tests/cases/shift_paths/no_chain.sdc SHIFT_WORK=$(SHIFT_OUT)/rejects/liberty $(SHIFT_RUN) \
	  > $(SHIFT_OUT)/rejects/no_chain.log 2>&1
	grep "shift: worst shift-mode path: exception: set_max_delay 1176 " $(SHIFT_OUT)/rejects/no_chain.log
	grep "shift: no path along a scan chain" $(SHIFT_OUT)/rejects/no_chain.log
