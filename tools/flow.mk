# synthesis, place and route and simulation commands; the root Makefile includes this file

SYNTH ?= gatesyn
PNR ?= laypnr
THREADS ?= 8

ASAP7 := $(FLOW_HOME)/platforms/asap7
NLDM := $(ASAP7)/lib/NLDM
VTS := LVT RVT SLVT
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
cell_lib = $(wildcard $(NLDM)/asap7sc7p5t_$(1)_$(2)_SS_nldm_*.lib*)
CELL_LIBS := $(foreach vt,$(VTS),$(foreach group,$(CELL_GROUPS),$(call cell_lib,$(group),$(vt))))

# registers in LVT only; DFFHQx4 and the weak x1p and xp cells are barred, and
# scan registers come from the scan swap after the floorplan
DONT_USE := DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*

# the layout may size and buffer with every Vt, but never with the barred cells
LAYOUT_DONT_USE := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*

# a speed grade is synthesized for speed at high effort; release 1.0 at the
# defaults, balanced at medium
SYNTH_GOAL = $(if $(GRADE),speed)
SYNTH_EFFORT = $(if $(GRADE),high)

# $(call synthesize,TOP,OUT,RTL,SDC,MACRO_LIST,BLACKBOXES,BLOCK_LIBS,RESETS)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$$(awk '{print $$3}' $(5)) $(7)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_GOAL="$(SYNTH_GOAL)" SYNTH_EFFORT="$(SYNTH_EFFORT)" SYNTH_BLACKBOX="$(6)" SYNTH_RESETS="$(8)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	grep -A3 -i "^cells\|registers" $(2)/synth.log | head -20 || true
endef

# the layout timer's settings, which every stage that repairs reads after the
# constraints
LAYOUT_TIMER := tools/layout_timer.tcl

# $(call pnr,SCRIPT,LOG) with the stage's variables in the environment
define pnr
	FLOW_LAYOUT_TIMER=$(LAYOUT_TIMER) $(PNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# laypnr's hold repair also pads ends that already meet -hold_margin by a few
# ps, unless -hold_missed_only is given. A level whose route stage mends only
# the misses (route_hold_repair missed) takes the option from here.
export FLOW_HOLD_MISSED_ONLY := -hold_missed_only
