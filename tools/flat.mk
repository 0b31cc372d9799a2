# flat timing across the hierarchy in laypnr, included at the end of the root
# Makefile; every corner and level runs in a session of its own. timer.tcl
# turns off laypnr's joint switching of a gate's inputs that carry one signal,
# which sign-off's timer does not count and which read the 850 MHz top's setup
# 17.8 ps low. laypnr still times an output's budget against the early clock
# arrival at its reference register, about 40 ps below sign-off's reading.

FLAT := build/flat_timing$(G)
FLAT_CORNERS ?= SS TT FF
TILE_SIGNOFF ?= build/signoff/dpu_tile$(G)
TOP_SIGNOFF ?= build/signoff_top$(G)
TILE_COPIES := u_tile0 u_tile1 u_tile2 u_tile3

# each level's sign-off run where it wrote its layout and parasitics, else the
# level's own routed netlist and the hand-off's parasitics, which come from the
# extraction that sign-off runs
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
FLAT_TOP_NETLIST := $(firstword $(wildcard $(TOP_SIGNOFF)/layout/final.v) $(TOP)/pnr/final.v)
FLAT_TILE_NETLIST := $(firstword $(wildcard $(TILE_SIGNOFF)/layout/final.v) $(TILE_VIEWS)/dpu_tile.v)
flat_top_spef = $(firstword $(wildcard $(TOP_SIGNOFF)/parasitics/$(1).spef) $(TOP)/handoff_views/dpu_cluster.spef)
flat_tile_spef = $(firstword $(wildcard $(TILE_SIGNOFF)/parasitics/$(1).spef) $(TILE)/handoff_views/dpu_tile.spef)
flat_tile_view = $(TILE_VIEWS)/dpu_tile$(if $(filter SS,$(1)),,_$(call lower,$(1))).lib
flat_tile_spefs = $(foreach tile,$(TILE_COPIES),$(tile) $(call flat_tile_spef,$(1)))

# $(call flat_session,MODE,CORNER,OUT,TILE_SPEFS[,TOP_SDC,TILE_SDC]) times one
# level or the flat design, prints its figures and fails where flat slack is
# negative; the constraints are the functional mode's unless given. The top's
# session writes the reference registers of its port budgets to
# OUT/references_CORNER.txt, and the flat session in OUT reads them.
define flat_session
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_MACROS=build/macros/dpu_tile.macros \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_SDC=$(or $(5),$(TOP_SDC)) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(call flat_tile_spef,$(2)) FLAT_TILE_SDC=$(or $(6),$(TILE_SDC)) \
	FLAT_TILE_SPEFS="$(4)" FLAT_TILE_VIEW=$(call flat_tile_view,$(2)) FLAT_TIMER_SETUP=tools/timer.tcl \
	FLAT_REFERENCES=$(3)/references_$(2).txt \
	FLAT_TOP_RESULT=$(TOP_SIGNOFF)/report.json FLAT_TILE_RESULT=$(TILE_SIGNOFF)/report.json \
	$(PNR) -threads $(THREADS) -exit scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1; \
	status=$$?; grep -E "^($(1) |Error)" $(3)/$(1)_$(2).log; exit $$status
endef

FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,tile top flat,flat-$(mode)-$(corner)))

.PHONY: flat-timing flat-timing-bad flat-timing-no-references flat-timing-rejects $(FLAT_SESSIONS) flat-top-shift-FF flat-shift-FF

flat-timing:
	@echo "top: $(FLAT_TOP_NETLIST) $(call flat_top_spef,SS)"
	@echo "tile: $(FLAT_TILE_NETLIST) $(call flat_tile_spef,SS)"
	$(MAKE) --no-print-directory -k $(FLAT_SESSIONS) flat-shift-FF

$(FLAT_SESSIONS): flat-%: $(call flat_top_spef,SS) $(call flat_tile_spef,SS)
	mkdir -p $(FLAT)
	$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT),$(call flat_tile_spefs,$(word 2,$(subst -, ,$*))))

# the flat session takes the port budgets' reference registers of the top's
# session at the same corner
$(foreach corner,$(FLAT_CORNERS),$(eval flat-flat-$(corner): flat-top-$(corner)))

# hold across the hierarchy in the shift mode too, where the same top registers
# and scan ports drive the tiles' inputs
FLAT_SHIFT := $(FLAT)/shift

flat-top-shift-FF: $(call flat_top_spef,FF) $(call flat_tile_spef,FF)
	mkdir -p $(FLAT_SHIFT)
	$(call flat_session,top,FF,$(FLAT_SHIFT),$(call flat_tile_spefs,FF),constraints/dpu_cluster$(G).shift.sdc,constraints/dpu_tile$(G).shift.sdc)

flat-shift-FF: flat-top-shift-FF
	$(call flat_session,flat,FF,$(FLAT_SHIFT),$(call flat_tile_spefs,FF),constraints/dpu_cluster$(G).shift.sdc,constraints/dpu_tile$(G).shift.sdc)

# u_tile2 with the wires of its clock port and tree at five times their
# resistance and capacitance, which clocks its registers late at FF; flat hold
# into it has to fail. Release 1.4's tile has its root buffer at the clock pin,
# and the clock port's net alone no longer made the case fail.
FLAT_BAD := build/flat_timing_bad

flat-timing-bad:
	mkdir -p $(FLAT_BAD)
	python3 scripts/scale_spef.py --net clk --net-prefix clknet_ --factor 5 --out $(FLAT_BAD)/dpu_tile_FF.spef $(call flat_tile_spef,FF)
	$(call flat_session,top,FF,$(FLAT_BAD),$(call flat_tile_spefs,FF))
	$(call flat_session,flat,FF,$(FLAT_BAD),$(subst u_tile2 $(call flat_tile_spef,FF),u_tile2 $(FLAT_BAD)/dpu_tile_FF.spef,$(call flat_tile_spefs,FF)))

# a flat session without the top's reference registers cannot set the budgets
FLAT_NO_REFERENCES := build/flat_timing_no_references

flat-timing-no-references:
	rm -rf $(FLAT_NO_REFERENCES)
	mkdir -p $(FLAT_NO_REFERENCES)
	$(call flat_session,flat,FF,$(FLAT_NO_REFERENCES),$(call flat_tile_spefs,FF))

flat-timing-rejects:
	! $(MAKE) --no-print-directory flat-timing-bad > $(FLAT_BAD).log 2>&1
	grep "^flat FF: FAIL" $(FLAT_BAD).log
	! $(MAKE) --no-print-directory flat-timing-no-references > $(FLAT_NO_REFERENCES).log 2>&1
	grep "^flat FF: no reference registers of the top's session" $(FLAT_NO_REFERENCES).log
