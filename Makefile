include tools/flow.mk

# a stage is redone when its inputs change in content, not in date
RESTAMP := $(shell python3 scripts/restamp.py)

# GRADE names a speed grade built from the same sources into folders of its
# own; empty, it is release 1.0 at 850 MHz
GRADE ?=
G := $(if $(GRADE),-$(GRADE))
export FLOW_GRADE := $(GRADE)

TILE := build/dpu_tile$(G)
TOP := build/dpu_cluster$(G)
TILE_SDC := constraints/dpu_tile$(G).func.sdc
TOP_SDC := constraints/dpu_cluster$(G).func.sdc
FIGURES := doc/figures/$(if $(GRADE),$(GRADE)/)

TILE_RTL := rtl/dpu_pkg.sv rtl/dpu_tile.sv rtl/wt_store.sv rtl/mul.sv rtl/align_csa.sv \
  rtl/acc_loop.sv rtl/acc_store.sv rtl/sram_sp_256x64.sv rtl/sram_2p_64x64.sv rtl/clock_gate.sv
TOP_RTL := rtl/dpu_pkg.sv rtl/dpu_rev_pkg.sv rtl/dpu_cluster.sv rtl/op_rx.sv rtl/act_buf.sv rtl/job_seq.sv \
  rtl/bcast.sv rtl/drain_norm.sv rtl/res_buf.sv rtl/metal_rev.sv rtl/reg_port.sv rtl/sram_sp_256x64.sv rtl/clock_gate.sv \
  rtl/sync_2ff.sv rtl/reset_sync.sv rtl/dpu_tile.sv
TILE_VIEW := $(TILE)/views/dpu_tile.lib

.PHONY: all macros synth synth-tile synth-top floorplan scan grid place check-tile \
  check-targets check-withdrawn ci-flow early-tile early-top picture clean

all: place views gds macro-power

# memory list
macros: build/macros/dpu_tile.macros build/macros/dpu_cluster.macros

build/macros/dpu_tile.macros: scripts/macro_list.py
	python3 scripts/macro_list.py --use fakeram_256x64 fakeregfile_64x64 --out $@

build/macros/dpu_cluster.macros: scripts/macro_list.py
	python3 scripts/macro_list.py --use fakeram_256x64 --out $@

# synthesis
synth: synth-tile synth-top
synth-tile: $(TILE)/synth/dpu_tile.v
synth-top: $(TOP)/synth/dpu_cluster.v

$(TILE)/synth/dpu_tile.v: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl build/macros/dpu_tile.macros
	$(call synthesize,dpu_tile,$(TILE)/synth,$(TILE_RTL),$(TILE_SDC),build/macros/dpu_tile.macros,,,rst_n)

# the tile is a hardened block at the top, timed by the view of its placed
# database
$(TOP)/synth/dpu_cluster.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl build/macros/dpu_cluster.macros $(TILE_VIEW)
	$(call synthesize,dpu_cluster,$(TOP)/synth,$(TOP_RTL),$(TOP_SDC),build/macros/dpu_cluster.macros,dpu_tile,$(TILE_VIEW),rst_n cfg_rst_n)

# tile layout, one database per stage
$(TILE)/pnr/%: export FLOW_LEVEL = dpu_tile
$(TILE)/pnr/%: export FLOW_BUILD = $(TILE)/pnr
$(TILE)/pnr/%: export FLOW_MACROS = build/macros/dpu_tile.macros
$(TILE)/pnr/%: export FLOW_NETLIST = $(TILE)/synth/dpu_tile.v
$(TILE)/pnr/%: export FLOW_SDC = $(TILE_SDC)
$(TILE)/pnr/%: export FLOW_DONT_USE = $(LAYOUT_DONT_USE)
TILE_FLOW := flow/setup.tcl flow/dpu_tile.tcl $(if $(GRADE),flow/dpu_tile-$(GRADE).tcl) $(LAYOUT_TIMER)

floorplan: $(TILE)/pnr/1_floorplan.odb
scan: $(TILE)/pnr/2_scan.odb
grid: $(TILE)/pnr/3_grid.odb
place: $(TILE)/pnr/4_place.odb
check-tile: $(TILE)/pnr/check.log

$(TILE)/pnr/1_floorplan.odb: $(TILE)/synth/dpu_tile.v flow/floorplan.tcl $(TILE_SDC) $(TILE_FLOW)
	mkdir -p $(@D)
	$(call pnr,flow/floorplan.tcl,$(@D)/floorplan.log)

$(TILE)/pnr/2_scan.odb: $(TILE)/pnr/1_floorplan.odb flow/scan.tcl $(TILE_FLOW)
	$(call pnr,flow/scan.tcl,$(@D)/scan.log)

$(TILE)/pnr/3_grid.odb: $(TILE)/pnr/2_scan.odb flow/grid.tcl $(TILE_FLOW)
	$(call pnr,flow/grid.tcl,$(@D)/grid.log)

$(TILE)/pnr/4_place.odb $(TILE)/pnr/placed.def &: $(TILE)/pnr/3_grid.odb flow/place.tcl flow/spares.tcl $(TILE_SDC) $(TILE_FLOW)
	$(call pnr,flow/place.tcl,$(@D)/place.log)
	grep -E "^(wns|tns|Design area)" $(@D)/place.log

$(TILE)/pnr/check.log: $(TILE)/pnr/4_place.odb flow/check.tcl
	$(call pnr,flow/check.tcl,$(@D)/check.run.log)
	mv $(@D)/check.run.log $@

# equivalence of the placed tile and the RTL
include tools/equiv.mk
include checks.mk
include tools/mutant_equiv.mk
include tools/mutant_guard.mk

# project checks on the placed tile
check-targets: $(TILE)/pnr/placed.def
	FLOW_LEVEL=dpu_tile FLOW_BUILD=$(TILE)/pnr FLOW_MACROS=build/macros/dpu_tile.macros \
	  openroad -threads $(THREADS) -exit scripts/check_targets.tcl

check-withdrawn: $(TILE)/synth/dpu_tile.v
	python3 scripts/check_withdrawn.py $(wildcard $(TILE)/synth/dpu_tile.v $(TOP)/synth/dpu_cluster.v)

ci-flow: check-tile check-targets check-withdrawn early-tile

# sign-off before routing
early-tile: $(TILE)/pnr/placed.def macro-power
	signoff run signoff/dpu_tile$(G).toml --early $< --out build/signoff_early_tile$(G)

early-top: $(TOP)/synth/dpu_cluster.v views macro-power
	signoff run signoff/dpu_cluster$(G).toml --early $< --out build/signoff_early_top$(G)

picture: $(FIGURES)dpu_tile_placed.png $(FIGURES)dpu_tile_congestion.png

$(FIGURES)dpu_tile_placed.png: $(TILE)/pnr/placed.def scripts/picture.tcl
	mkdir -p $(@D)
	FLOW_MACROS=build/macros/dpu_tile.macros FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_VIEW=placed FLOW_STRAPS=M6 \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit scripts/picture.tcl > $(TILE)/pnr/picture.log 2>&1

$(FIGURES)dpu_tile_congestion.png: $(TILE)/pnr/placed.def scripts/congestion_picture.tcl
	mkdir -p $(@D)
	FLOW_MACROS=build/macros/dpu_tile.macros FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_LAYERS=M2-M6 \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit scripts/congestion_picture.tcl \
	  > $(TILE)/pnr/congestion_picture.log 2>&1

clean:
	rm -rf $(TILE) $(TOP) build/macros

# top level

TILE_VIEWS := $(TILE)/views
TOP_FLOW := flow/setup.tcl flow/dpu_cluster.tcl $(if $(GRADE),flow/dpu_cluster-$(GRADE).tcl) $(TOP)/pnr/dpu_cluster.macros $(LAYOUT_TIMER)

.PHONY: views top-floorplan top-scan top-grid top-place top-check top-early top-picture

views: $(TILE_VIEWS)/dpu_tile.lef $(TILE_VIEWS)/dpu_tile.lib $(TILE_VIEWS)/dpu_tile_tt.lib $(TILE_VIEWS)/dpu_tile_ff.lib \
  $(TILE_VIEWS)/dpu_tile.v $(TILE_VIEWS)/dpu_tile.sdc $(TILE_VIEWS)/dpu_tile_ss.spef $(TILE_VIEWS)/dpu_tile_tt.spef \
  $(TILE_VIEWS)/dpu_tile_ff.spef

# the routed tile's abstract, netlist, constraints, and a timing view and parasitics
# for each corner, each corner in a session of its own
$(TILE_VIEWS)/%: export FLOW_LEVEL = dpu_tile
$(TILE_VIEWS)/%: export FLOW_BUILD = $(TILE)/pnr
$(TILE_VIEWS)/%: export FLOW_VIEWS = $(TILE_VIEWS)
$(TILE_VIEWS)/%: export FLOW_MACROS = build/macros/dpu_tile.macros
$(TILE_VIEWS)/%: export FLOW_SDC = $(TILE_SDC)

$(TILE_VIEWS)/dpu_tile.lef $(TILE_VIEWS)/dpu_tile.lib $(TILE_VIEWS)/dpu_tile.v $(TILE_VIEWS)/dpu_tile.sdc \
  $(TILE_VIEWS)/dpu_tile_ss.spef &: $(TILE)/pnr/7_final.odb flow/views.tcl $(TILE_SDC)
	mkdir -p $(@D)
	FLOW_CORNER=SS $(call pnr,flow/views.tcl,$(@D)/views_ss.log)

$(TILE_VIEWS)/dpu_tile_tt.lib $(TILE_VIEWS)/dpu_tile_tt.spef &: $(TILE)/pnr/7_final.odb flow/views.tcl $(TILE_SDC)
	mkdir -p $(@D)
	FLOW_CORNER=TT $(call pnr,flow/views.tcl,$(@D)/views_tt.log)

$(TILE_VIEWS)/dpu_tile_ff.lib $(TILE_VIEWS)/dpu_tile_ff.spef &: $(TILE)/pnr/7_final.odb flow/views.tcl $(TILE_SDC)
	mkdir -p $(@D)
	FLOW_CORNER=FF $(call pnr,flow/views.tcl,$(@D)/views_ff.log)

# top layout, with the tile as a block beside the buffer macros
$(TOP)/pnr/%: export FLOW_LEVEL = dpu_cluster
$(TOP)/pnr/%: export FLOW_BUILD = $(TOP)/pnr
$(TOP)/pnr/%: export FLOW_MACROS = $(TOP)/pnr/dpu_cluster.macros
$(TOP)/pnr/%: export FLOW_NETLIST = $(TOP)/synth/dpu_cluster.v
$(TOP)/pnr/%: export FLOW_SDC = $(TOP_SDC)
$(TOP)/pnr/%: export FLOW_DONT_USE = $(LAYOUT_DONT_USE)

$(TOP)/pnr/dpu_cluster.macros: build/macros/dpu_cluster.macros $(TILE_VIEWS)/dpu_tile.lef $(TILE_VIEWS)/dpu_tile.lib
	mkdir -p $(@D)
	cp $< $@
	echo "dpu_tile $(TILE_VIEWS)/dpu_tile.lef $(TILE_VIEWS)/dpu_tile.lib" >> $@

top-floorplan: $(TOP)/pnr/1_floorplan.odb
top-scan: $(TOP)/pnr/2_scan.odb
top-grid: $(TOP)/pnr/3_grid.odb
top-place: $(TOP)/pnr/4_place.odb

$(TOP)/pnr/1_floorplan.odb: $(TOP)/synth/dpu_cluster.v flow/top_floorplan.tcl $(TOP_SDC) $(TOP_FLOW)
	$(call pnr,flow/top_floorplan.tcl,$(@D)/floorplan.log)

$(TOP)/pnr/2_scan.odb: $(TOP)/pnr/1_floorplan.odb flow/scan.tcl $(TOP_FLOW)
	$(call pnr,flow/scan.tcl,$(@D)/scan.log)

$(TOP)/pnr/3_grid.odb: $(TOP)/pnr/2_scan.odb flow/top_grid.tcl $(TOP_FLOW)
	$(call pnr,flow/top_grid.tcl,$(@D)/grid.log)

$(TOP)/pnr/4_place.odb $(TOP)/pnr/placed.def &: $(TOP)/pnr/3_grid.odb flow/place.tcl flow/spares.tcl $(TOP_SDC) $(TOP_FLOW)
	$(call pnr,flow/place.tcl,$(@D)/place.log)
	grep -E "^(wns|tns|Design area)" $(@D)/place.log

top-check: $(TOP)/pnr/check.log

$(TOP)/pnr/check.log: $(TOP)/pnr/4_place.odb flow/check.tcl
	$(call pnr,flow/check.tcl,$(@D)/check.run.log)
	mv $(@D)/check.run.log $@

top-early: $(TOP)/pnr/placed.def
	signoff run signoff/dpu_cluster$(G).toml --early $< --out build/signoff_early_top$(G)

top-picture: $(FIGURES)dpu_cluster_placed.png

$(FIGURES)dpu_cluster_placed.png: $(TOP)/pnr/placed.def scripts/picture.tcl $(TOP)/pnr/dpu_cluster.macros
	mkdir -p $(@D)
	FLOW_MACROS=$(TOP)/pnr/dpu_cluster.macros FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_VIEW=placed FLOW_STRAPS=M7 \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit scripts/picture.tcl > $(TOP)/pnr/picture.log 2>&1

# continuous integration

.PHONY: ci vectors-check check-targets-rejects check-withdrawn-rejects

ci:
	scripts/ci.sh

# the committed vectors are what the generator writes now
vectors-check:
	rm -rf build/vectors
	python3 model/gen_cases.py build/vectors > /dev/null
	for case in build/vectors/*/; do diff -r $$case tests/cases/$$(basename $$case) > /dev/null || { echo "stale vectors: $$case"; exit 1; }; done

# each project check is seen to reject a bad input: a macro turned away from its
# channel, a spine macro moved against its column, and a netlist naming the
# withdrawn macro
check-targets-rejects: $(TILE)/pnr/placed.def
	mkdir -p build/targets_bad$(G)/turned build/targets_bad$(G)/moved
	sed '0,/\(fakeregfile_64x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/s//\1 N ;/' $< > build/targets_bad$(G)/turned/placed.def
	sed 's/\(g_bank\\\[1\\\]\.g_slice\\\[2\\\]\.u_sram\.u_mem fakeregfile_64x64 + FIXED ( \)[0-9]*/\147768/' \
	  $< > build/targets_bad$(G)/moved/placed.def
	for bad in turned moved; do \
	  ! cmp -s $< build/targets_bad$(G)/$$bad/placed.def || { echo "no $$bad macro in the bad copy"; exit 1; }; \
	  if FLOW_LEVEL=dpu_tile FLOW_BUILD=build/targets_bad$(G)/$$bad FLOW_MACROS=build/macros/dpu_tile.macros \
	    openroad -threads $(THREADS) -exit scripts/check_targets.tcl > build/targets_bad$(G)/$$bad/check.log 2>&1; then \
	    echo "the target check passed a $$bad macro"; exit 1; fi; \
	  grep "in front of its pins" build/targets_bad$(G)/$$bad/check.log || exit 1; \
	done

check-withdrawn-rejects:
	if python3 scripts/check_withdrawn.py tests/cases/withdrawn_macro/dpu_tile.v > build/withdrawn_bad.log 2>&1; then \
	  echo "the withdrawn-macro check passed a netlist that names fakeregfile_128x64"; exit 1; fi
	grep "withdrawn macro fakeregfile_128x64" build/withdrawn_bad.log

# tile back end

.PHONY: cts route eco finish gds macro-power signoff-tile tile-hold routed-picture

# Clock tree and later stages repair at the slow and the fast corner together.
# The setting is private, so that the stages before them read the same corners
# whichever target builds them.
BACK_END := $(TILE)/pnr/5_cts.odb $(TILE)/pnr/6_route.odb $(TILE)/pnr/6_eco.odb $(TILE)/pnr/7_final.odb \
  $(TILE)/pnr/final.def $(TILE)/pnr/final.v
$(BACK_END): private export FLOW_CORNERS = SS FF

cts: $(TILE)/pnr/5_cts.odb

$(TILE)/pnr/5_cts.odb: $(TILE)/pnr/4_place.odb flow/cts.tcl flow/macro_clock.tcl flow/clock_rails.tcl flow/ties.tcl $(TILE_SDC) $(TILE_FLOW)
	$(call pnr,flow/cts.tcl,$(@D)/cts.log)
	grep -E "^(worst slack|tns|Design area)" $(@D)/cts.log

route: $(TILE)/pnr/6_route.odb

$(TILE)/pnr/6_route.odb: $(TILE)/pnr/5_cts.odb flow/route.tcl tools/flow.mk $(TILE_SDC) $(TILE_FLOW)
	$(call pnr,flow/route.tcl,$(@D)/route.log)
	grep -E "^(worst slack|\[INFO GRT-0096\]|\[INFO DRT-0199\])" $(@D)/route.log || true

eco: $(TILE)/pnr/6_eco.odb

# repair on the routed database's extracted parasitics, and routing of what changed
$(TILE)/pnr/6_eco.odb: $(TILE)/pnr/6_route.odb flow/eco.tcl flow/extract.tcl $(TILE_SDC) $(TILE_FLOW)
	$(call pnr,flow/eco.tcl,$(@D)/eco.log)
	cat $(@D)/eco.rpt

finish: $(TILE)/pnr/7_final.odb

$(TILE)/pnr/7_final.odb $(TILE)/pnr/final.def $(TILE)/pnr/final.v &: $(TILE)/pnr/6_eco.odb flow/finish.tcl $(TILE_FLOW)
	$(call pnr,flow/finish.tcl,$(@D)/finish.log)
	grep -E "^(corner|worst slack|tns|Design area)" $(@D)/finish.log

# layout of the routed tile; the macros have no drawn layout and stay black boxes
TILE_GDS := $(TILE)/views/dpu_tile.gds
TILE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(TILE_GDS)

$(TILE_GDS): $(TILE)/pnr/final.def scripts/gds_merge.py build/macros/dpu_tile.macros
	mkdir -p $(@D)
	klayout -zz -rd routed=$< -rd top=dpu_tile -rd tech=$(ASAP7)/KLayout/asap7.lyt \
	  -rd lefs="$(TILE_LEFS) $$(awk '{print $$2}' build/macros/dpu_tile.macros)" \
	  -rd cells="$(TILE_CELL_GDS)" -rd empty='fake(ram|regfile)_.*' -rd out=$@ \
	  -r scripts/gds_merge.py > $(TILE)/pnr/gds.log 2>&1 || { tail -20 $(TILE)/pnr/gds.log; exit 1; }
	tail -3 $(TILE)/pnr/gds.log

# the macros' power is stated whole, and sign-off adds it to what their Liberty
# charges, so power analysis reads copies without internal power and leakage
MACRO_POWER := build/macros/power

macro-power: $(MACRO_POWER)/fakeram_256x64.lib

$(MACRO_POWER)/fakeram_256x64.lib $(MACRO_POWER)/fakeregfile_64x64.lib &: build/macros/dpu_tile.macros scripts/strip_power.py
	python3 scripts/strip_power.py --out $(MACRO_POWER) $$(awk '{print $$3}' $<)

signoff-tile: $(TILE)/pnr/final.def $(TILE_GDS) $(MACRO_POWER)/fakeram_256x64.lib
	signoff run signoff/dpu_tile$(G).toml $(SIGNOFF_FLAGS) --out build/signoff_tile$(G)

# hold buffers by the pins they serve and the start of their paths, at the
# fast corner
tile-hold: $(TILE)/pnr/hold_count.rpt

$(TILE)/pnr/hold_count.rpt: $(TILE)/pnr/final.def $(TILE_VIEWS)/dpu_tile_ff.spef scripts/hold_count.tcl scripts/hold_setup.tcl
	FLOW_CORNERS=FF FLOW_DEF=$(TILE)/pnr/final.def FLOW_SPEF=$(TILE_VIEWS)/dpu_tile_ff.spef \
	  $(call pnr,scripts/hold_count.tcl,$@.log)
	{ echo "# make tile-hold$(if $(GRADE), GRADE=$(GRADE))"; grep "^hold" $@.log; } > $@
	cat $@

routed-picture: $(FIGURES)dpu_tile_routed.png

$(FIGURES)dpu_tile_routed.png: $(TILE)/pnr/final.def scripts/picture.tcl
	mkdir -p $(@D)
	FLOW_MACROS=build/macros/dpu_tile.macros FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_VIEW=routed \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit scripts/picture.tcl > $(TILE)/pnr/picture.log 2>&1

# top back end

.PHONY: top-hold top-cts top-route top-eco top-finish top-gds top-views top-clocks top-timing top-bumps signoff-top \
  top-routed-picture top-reports

# the tile's view at each corner joins the top at that corner, beside its slow one
TILE_CORNER_VIEWS := $(TILE_VIEWS)/dpu_tile_tt.lib $(TILE_VIEWS)/dpu_tile_ff.lib
TOP_BACK_END := $(TOP)/pnr/5_cts.odb $(TOP)/pnr/6_route.odb $(TOP)/pnr/6_eco.odb $(TOP)/pnr/7_final.odb $(TOP)/pnr/final.def $(TOP)/pnr/final.v
$(TOP_BACK_END): private export FLOW_CORNERS = SS FF

# the top is placed with the tile's fast view beside its slow one
$(TOP)/pnr/4_place.odb $(TOP)/pnr/placed.def: private export FLOW_CORNERS = SS FF

top-cts: $(TOP)/pnr/5_cts.odb

$(TOP)/pnr/5_cts.odb: $(TOP)/pnr/4_place.odb flow/top_cts.tcl flow/ties.tcl $(TOP_SDC) $(TOP_FLOW) $(TILE_CORNER_VIEWS)
	$(call pnr,flow/top_cts.tcl,$(@D)/cts.log)
	grep -E "^(hold buffers|worst slack|tns|Design area)" $(@D)/cts.log

top-route: $(TOP)/pnr/6_route.odb

$(TOP)/pnr/6_route.odb: $(TOP)/pnr/5_cts.odb flow/route.tcl $(TOP_SDC) $(TOP_FLOW) $(TILE_CORNER_VIEWS)
	$(call pnr,flow/route.tcl,$(@D)/route.log)
	grep -E "^(worst slack|\[INFO GRT-0096\]|\[INFO DRT-0199\])" $(@D)/route.log || true

top-eco: $(TOP)/pnr/6_eco.odb

$(TOP)/pnr/6_eco.odb: $(TOP)/pnr/6_route.odb flow/eco.tcl flow/extract.tcl $(TOP_SDC) $(TOP_FLOW) $(TILE_CORNER_VIEWS)
	$(call pnr,flow/eco.tcl,$(@D)/eco.log)
	cat $(@D)/eco.rpt

top-finish: $(TOP)/pnr/7_final.odb

$(TOP)/pnr/7_final.odb $(TOP)/pnr/final.def $(TOP)/pnr/final.v &: $(TOP)/pnr/6_eco.odb flow/finish.tcl $(TOP_FLOW) $(TILE_CORNER_VIEWS)
	$(call pnr,flow/finish.tcl,$(@D)/finish.log)
	grep -E "^(corner|worst slack|tns|Design area)" $(@D)/finish.log

# layout of the top with the routed tile's own layout in each tile; the memory
# macros have none and stay black boxes
TOP_VIEWS := $(TOP)/views
TOP_GDS := $(TOP_VIEWS)/dpu_cluster.gds

top-gds: $(TOP_GDS)

$(TOP_GDS): $(TOP)/pnr/final.def $(TILE_GDS) scripts/gds_merge.py $(TOP)/pnr/dpu_cluster.macros
	mkdir -p $(@D)
	klayout -zz -rd routed=$< -rd top=dpu_cluster -rd tech=$(ASAP7)/KLayout/asap7.lyt \
	  -rd lefs="$(TILE_LEFS) $$(awk '{print $$2}' $(TOP)/pnr/dpu_cluster.macros | xargs realpath)" \
	  -rd cells="$(TILE_CELL_GDS) $(abspath $(TILE_GDS))" -rd empty='fake(ram|regfile)_.*' -rd out=$@ \
	  -r scripts/gds_merge.py > $(TOP)/pnr/gds.log 2>&1 || { tail -20 $(TOP)/pnr/gds.log; exit 1; }
	tail -3 $(TOP)/pnr/gds.log

# hand-off views of the routed top, each corner in a session of its own
top-views: $(TOP_VIEWS)/dpu_cluster.lef $(TOP_VIEWS)/dpu_cluster.lib $(TOP_VIEWS)/dpu_cluster_tt.lib \
  $(TOP_VIEWS)/dpu_cluster_ff.lib $(TOP_VIEWS)/dpu_cluster.v $(TOP_VIEWS)/dpu_cluster.sdc \
  $(TOP_VIEWS)/dpu_cluster_ss.spef $(TOP_VIEWS)/dpu_cluster_tt.spef $(TOP_VIEWS)/dpu_cluster_ff.spef

$(TOP_VIEWS)/%: export FLOW_LEVEL = dpu_cluster
$(TOP_VIEWS)/%: export FLOW_BUILD = $(TOP)/pnr
$(TOP_VIEWS)/%: export FLOW_VIEWS = $(TOP_VIEWS)
$(TOP_VIEWS)/%: export FLOW_MACROS = $(TOP)/pnr/dpu_cluster.macros
$(TOP_VIEWS)/%: export FLOW_SDC = $(TOP_SDC)

$(TOP_VIEWS)/dpu_cluster.lef $(TOP_VIEWS)/dpu_cluster.lib $(TOP_VIEWS)/dpu_cluster.v $(TOP_VIEWS)/dpu_cluster.sdc \
  $(TOP_VIEWS)/dpu_cluster_ss.spef &: $(TOP)/pnr/7_final.odb flow/views.tcl $(TOP_SDC)
	mkdir -p $(@D)
	FLOW_CORNER=SS $(call pnr,flow/views.tcl,$(@D)/views_ss.log)

$(TOP_VIEWS)/dpu_cluster_tt.lib $(TOP_VIEWS)/dpu_cluster_tt.spef &: $(TOP)/pnr/7_final.odb flow/views.tcl $(TOP_SDC)
	mkdir -p $(@D)
	FLOW_CORNER=TT $(call pnr,flow/views.tcl,$(@D)/views_tt.log)

$(TOP_VIEWS)/dpu_cluster_ff.lib $(TOP_VIEWS)/dpu_cluster_ff.spef &: $(TOP)/pnr/7_final.odb flow/views.tcl $(TOP_SDC)
	mkdir -p $(@D)
	FLOW_CORNER=FF $(call pnr,flow/views.tcl,$(@D)/views_ff.log)

# Reports of a routed top on the parasitics of sign-off's extraction, which
# the hand-off ships: each tile's clk pin and registers against the top's
# registers at every corner, setup and hold at every corner in the timer that
# sign-off runs, and the hold buffers by the paths they serve with the clock
# arrival at the registers that the ports feed, at the fast corner.
# $(call top_reports,FOLDER)
define top_reports
$(1)/pnr/clocks_% $(1)/pnr/timing_% $(1)/pnr/hold_%: export FLOW_LEVEL = dpu_cluster
$(1)/pnr/clocks_% $(1)/pnr/timing_% $(1)/pnr/hold_%: export FLOW_BUILD = $(1)/pnr
$(1)/pnr/clocks_% $(1)/pnr/timing_% $(1)/pnr/hold_%: export FLOW_MACROS = $(1)/pnr/dpu_cluster.macros
$(1)/pnr/clocks_% $(1)/pnr/timing_% $(1)/pnr/hold_%: export FLOW_SDC = $(TOP_SDC)

$(1)/pnr/clocks_%.rpt: $(1)/pnr/7_final.odb $(1)/handoff_views/dpu_cluster.spef flow/top_clocks.tcl
	FLOW_CORNERS=$$$$(echo $$* | tr a-z A-Z) FLOW_STAGE=7_final FLOW_SPEF=$(1)/handoff_views/dpu_cluster.spef \
	  $$(call pnr,flow/top_clocks.tcl,$$@.log)
	grep "^clocks" $$@.log > $$@
	cat $$@

$(1)/pnr/timing_%.rpt: $(1)/pnr/final.def $(1)/handoff_views/dpu_cluster.spef flow/timing.tcl $(TOP_SDC)
	rm -f $$@
	FLOW_CORNER=$$$$(echo $$* | tr a-z A-Z) FLOW_DEF=$$< FLOW_SPEF=$(1)/handoff_views/dpu_cluster.spef FLOW_TIMING=$$@.run \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/timing.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.run $$@
	grep "^timing" $$@.log

$(1)/pnr/hold_ff.rpt: $(1)/pnr/7_final.odb $(1)/handoff_views/dpu_cluster.spef scripts/hold_report.tcl \
  scripts/hold_setup.tcl
	FLOW_CORNERS=FF FLOW_STAGE=7_final FLOW_SPEF=$(1)/handoff_views/dpu_cluster.spef \
	  $$(call pnr,scripts/hold_report.tcl,$$@.log)
	grep "^hold" $$@.log > $$@
	cat $$@
endef

# a routed level's parasitics from the extraction that sign-off runs
%/handoff_views/dpu_cluster.spef: %/pnr/final.def %/pnr/dpu_cluster.macros flow/extract.tcl
	mkdir -p $(@D)
	FLOW_DEF=$< FLOW_SPEF=$@ FLOW_MACROS=$*/pnr/dpu_cluster.macros \
	  openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }

%/handoff_views/dpu_tile.spef: %/pnr/final.def build/macros/dpu_tile.macros flow/extract.tcl
	mkdir -p $(@D)
	FLOW_DEF=$< FLOW_SPEF=$@ FLOW_MACROS=build/macros/dpu_tile.macros \
	  openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }

$(eval $(call top_reports,$(TOP)))

top-clocks: $(TOP)/pnr/clocks_ss.rpt $(TOP)/pnr/clocks_tt.rpt $(TOP)/pnr/clocks_ff.rpt
top-timing: $(TOP)/pnr/timing_ss.rpt $(TOP)/pnr/timing_tt.rpt $(TOP)/pnr/timing_ff.rpt
top-hold: $(TOP)/pnr/hold_ff.rpt
top-reports: top-clocks top-timing top-hold

# bump feed points for the power analysis, from the die and the M9 straps
top-bumps: signoff/dpu_cluster.bumps.toml

signoff/dpu_cluster.bumps.toml: $(TOP)/pnr/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --pitch 40 --pad 16 --points 5 --out $@ $<

signoff-top: $(TOP)/pnr/final.def $(TOP_GDS) $(MACRO_POWER)/fakeram_256x64.lib
	signoff run signoff/dpu_cluster$(G).toml $(SIGNOFF_FLAGS) --out build/signoff_top$(G)

top-routed-picture: $(FIGURES)dpu_cluster_routed.png

$(FIGURES)dpu_cluster_routed.png: $(TOP)/pnr/final.def scripts/picture.tcl $(TOP)/pnr/dpu_cluster.macros
	mkdir -p $(@D)
	FLOW_MACROS=$(TOP)/pnr/dpu_cluster.macros FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_VIEW=routed \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit scripts/picture.tcl > $(TOP)/pnr/picture.log 2>&1

all: top-gds top-views

include tools/sim.mk
include tools/flat.mk
include handoff.mk
include notes.mk
include ir.mk
include eco.mk
include baseline.mk
