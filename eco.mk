# metal-only ECO of a routed top: a reviewed description, its plan against the
# base netlist, and a layout that differs from the base only in the wires of
# the nets the plan touches. ECO names the description, and OUT the changed
# top's folder.

.PHONY: eco-plan eco-stage eco-gds check-eco-plan check-eco-rejects check-eco-compare-rejects \
  check-eco-hold-rejects check-eco-slack-rejects

BASE ?= build/dpu_cluster$(G)
OUT ?= $(BASE)-eco
ECO_SDC ?= $(TOP_SDC)
ECO_MACROS := $(BASE)/pnr/dpu_cluster.macros
ECO_LEFS = $(TILE_LEFS) $$(awk '{print $$2}' $(ECO_MACROS))

eco-plan: $(OUT)/pnr/eco.plan
eco-stage: $(OUT)/pnr/7_final.odb
eco-gds: $(OUT)/views/dpu_cluster.gds

$(OUT)/pnr/eco.plan: $(ECO) $(BASE)/pnr/final.v scripts/eco_plan.py $(ECO_MACROS)
	$(if $(ECO),,$(error give the ECO description as ECO=file))
	mkdir -p $(@D)
	python3 scripts/eco_plan.py $(ECO) --netlist $(BASE)/pnr/final.v --lef $(ECO_LEFS) --out $@

# The touched nets are routed in a session of their own, where every other net
# is fixed special wiring, and their wiring is spliced into the edited layout.
# A failed comparison removes the database, so that the stage runs again and
# nothing downstream takes a layout that moved other wires.
$(OUT)/pnr/7_final.odb $(OUT)/pnr/final.def $(OUT)/pnr/final.v $(OUT)/pnr/dpu_cluster.macros &: $(OUT)/pnr/eco.plan $(BASE)/pnr/7_final.odb \
  $(BASE)/pnr/final.def flow/metal_eco.tcl flow/eco_route.tcl flow/eco_check.tcl flow/extract.tcl flow/timing.tcl \
  $(TOP_FLOW) $(ECO_SDC) scripts/hold_nets.py scripts/splice_nets.py scripts/eco_compare.py
	cp $(ECO_MACROS) $(@D)/dpu_cluster.macros
	FLOW_LEVEL=dpu_cluster FLOW_BASE=$(BASE)/pnr FLOW_BUILD=$(@D) FLOW_PLAN=$< FLOW_MACROS=$(ECO_MACROS) \
	  FLOW_SDC=$(ECO_SDC) $(call pnr,flow/metal_eco.tcl,$(@D)/metal_eco.log)
	python3 scripts/hold_nets.py $(@D)/eco_edit.def --plan $< --tech-lef $(word 1,$(TILE_LEFS)) --out $(@D)/eco_held.def
	FLOW_LEVEL=dpu_cluster FLOW_BUILD=$(@D) FLOW_MACROS=$(ECO_MACROS) FLOW_DEF=$(@D)/eco_held.def \
	  FLOW_ROUTED=$(@D)/eco_routed.def $(call pnr,flow/eco_route.tcl,$(@D)/eco_route.log)
	python3 scripts/splice_nets.py $(@D)/eco_edit.def $(@D)/eco_routed.def --plan $< --tech-lef $(word 1,$(TILE_LEFS)) \
	  --out $(@D)/final.def
	FLOW_LEVEL=dpu_cluster FLOW_BUILD=$(@D) FLOW_PLAN=$< FLOW_MACROS=$(ECO_MACROS) FLOW_SDC=$(ECO_SDC) \
	  FLOW_CORNERS="SS FF" $(call pnr,flow/eco_check.tcl,$(@D)/eco_check.log)
	python3 scripts/eco_compare.py $(BASE)/pnr/final.def $(@D)/final.def --plan $< \
	  --report $(@D)/eco_compare.rpt || { rm -f $(@D)/7_final.odb; exit 1; }
	cat $(@D)/metal_eco.rpt

$(OUT)/views/dpu_cluster.gds: $(OUT)/pnr/final.def $(TILE_GDS) scripts/gds_merge.py $(ECO_MACROS)
	mkdir -p $(@D)
	klayout -zz -rd routed=$< -rd top=dpu_cluster -rd tech=$(ASAP7)/KLayout/asap7.lyt \
	  -rd lefs="$(TILE_LEFS) $$(awk '{print $$2}' $(ECO_MACROS) | xargs realpath)" \
	  -rd cells="$(TILE_CELL_GDS) $(abspath $(TILE_GDS))" -rd empty='fake(ram|regfile)_.*' -rd out=$@ \
	  -r scripts/gds_merge.py > $(OUT)/pnr/gds.log 2>&1 || { tail -20 $(OUT)/pnr/gds.log; exit 1; }
	tail -3 $(OUT)/pnr/gds.log

# the plan's checks, on a small netlist with a tie pair and a spare group
ECO_CASE_LEFS := $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef

check-eco-plan:
	mkdir -p build/eco_cases
	for eco in tests/cases/eco_plan/spare_nand2.eco tests/cases/eco_plan/rev_metal_1.eco; do \
	  python3 scripts/eco_plan.py $$eco --netlist tests/cases/eco_refuse/base.v --lef $(ECO_CASE_LEFS) \
	    --out build/eco_cases/$$(basename $$eco .eco).plan || exit 1; \
	done
	grep -q "^connect {spare_g00_nand2_0} Y {eco_status}" build/eco_cases/spare_nand2.plan
	grep -q "^connect {u_reg_port.u_metal_rev.g_bit\\\\\[0\\\\\].u_tie_hi} H" build/eco_cases/rev_metal_1.plan

# each refusal is seen with its own reason
check-eco-rejects:
	mkdir -p build/eco_cases
	for case in non_spare_output:"neither a spare" missing_instance:"does not exist" \
	  unreleased_input:"was not released first" cell_edit:"would add, move, resize or remove"; do \
	  eco=tests/cases/eco_refuse/$${case%%:*}.eco; \
	  if python3 scripts/eco_plan.py $$eco --netlist tests/cases/eco_refuse/base.v --lef $(ECO_CASE_LEFS) \
	    > build/eco_cases/$${case%%:*}.log 2>&1; then echo "the ECO check passed $$eco"; exit 1; fi; \
	  grep "$${case#*:}" build/eco_cases/$${case%%:*}.log || exit 1; \
	done

# the layout comparison fails on a result with a moved cell and an untouched
# net whose wires changed
check-eco-compare-rejects:
	mkdir -p build/eco_cases
	if python3 scripts/eco_compare.py tests/cases/eco_moved/base.def tests/cases/eco_moved/result.def \
	  --plan tests/cases/eco_moved/eco.plan --report build/eco_cases/eco_moved.rpt > build/eco_cases/eco_moved.log; then \
	  echo "the ECO comparison passed a moved cell and a changed net"; exit 1; fi
	grep "^moved _12_" build/eco_cases/eco_moved.rpt
	grep "^rewired n2" build/eco_cases/eco_moved.rpt

# the stage refuses a result whose setup is negative in the timer that sign-off
# runs, here metal revision 1 of the top under a core clock 126 ps short
ECO_SLACK_BAD := build/eco_cases/slack

check-eco-slack-rejects:
	$(if $(GRADE),$(error the case is made on the 850 MHz top, without GRADE))
	rm -rf $(ECO_SLACK_BAD)
	mkdir -p $(dir $(ECO_SLACK_BAD))
	if $(MAKE) --no-print-directory eco-stage OUT=$(ECO_SLACK_BAD) ECO=tests/cases/eco_plan/rev_metal_1.eco \
	  ECO_SDC=tests/cases/eco_slack/dpu_cluster.func.sdc > $(ECO_SLACK_BAD).log 2>&1; then \
	  echo "the ECO stage passed negative setup"; exit 1; fi
	grep "failed: negative slack" $(ECO_SLACK_BAD)/pnr/metal_eco.rpt
	grep "^setup -" $(ECO_SLACK_BAD)/pnr/metal_eco.rpt

# the routing session's hold refuses a touched net that still has wires, and the
# splice refuses a touched net that the router left without wires
check-eco-hold-rejects:
	mkdir -p build/eco_cases
	if python3 scripts/hold_nets.py tests/cases/eco_hold/wired.def --plan tests/cases/eco_hold/eco.plan \
	  --tech-lef $(word 1,$(TILE_LEFS)) --out build/eco_cases/wired_held.def > build/eco_cases/hold.log 2>&1; then \
	  echo "the hold passed a touched net with wires"; exit 1; fi
	grep "touched net moved still has wiring" build/eco_cases/hold.log
	if python3 scripts/splice_nets.py tests/cases/eco_hold/edited.def tests/cases/eco_hold/unrouted.def \
	  --plan tests/cases/eco_hold/eco.plan --out build/eco_cases/unrouted.def > build/eco_cases/splice.log 2>&1; then \
	  echo "the splice passed a touched net without wires"; exit 1; fi
	grep "the router left touched net moved without wiring" build/eco_cases/splice.log
	python3 scripts/hold_nets.py tests/cases/eco_hold/edited.def --plan tests/cases/eco_hold/eco.plan \
	  --tech-lef $(word 1,$(TILE_LEFS)) --out build/eco_cases/held.def
	grep -q "+ RECT M3 ( 3291 1291 ) ( 3309 1809 )" build/eco_cases/held.def
	if python3 scripts/splice_nets.py tests/cases/eco_rule/edited.def tests/cases/eco_rule/close.def \
	  --plan tests/cases/eco_rule/eco.plan --tech-lef $(word 1,$(TILE_LEFS)) --out build/eco_cases/close.def \
	  > build/eco_cases/rule.log 2>&1; then echo "the splice passed a wire inside a clock net's rule"; exit 1; fi
	grep "touched net moved runs 27 units from clock on M2, where its rule CTS_NDR_0 asks 36" build/eco_cases/rule.log
	python3 scripts/splice_nets.py tests/cases/eco_rule/edited.def tests/cases/eco_rule/clear.def \
	  --plan tests/cases/eco_rule/eco.plan --tech-lef $(word 1,$(TILE_LEFS)) --out build/eco_cases/clear.def
