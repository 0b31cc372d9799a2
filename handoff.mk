# hand-off of both routed levels, each level in a folder of its own under
# build/handoff with a manifest of sizes and checksums. HANDOFF_TOP names the
# routed top to hand off and HANDOFF its folder, so that a top changed in metal
# can go out beside the same tile.

HANDOFF ?= build/handoff$(G)
HANDOFF_TOP ?= $(TOP)
HANDOFF_CORNERS := ss tt ff

.PHONY: handoff handoff-rejects

handoff: $(HANDOFF)/dpu_tile/MANIFEST $(HANDOFF)/dpu_cluster/MANIFEST

# Every copy and check first removes the level's manifest, so that a manifest
# is found only beside a complete hand-off whose checks passed.
define handoff_copy
	rm -f $(@D)/MANIFEST
	mkdir -p $(@D)
	cp $< $@
endef

# $(call handoff_level,LEVEL,HANDOFF_MACRO_LIST,BUILD,LAYOUT_MACRO_LIST)
define handoff_level
$(1)_HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
$(1)_HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
$(1)_HANDOFF_VIEWS := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $$($(1)_HANDOFF_SPEFS)
$(1)_HANDOFF_SDC := $(HANDOFF)/$(1)/$(1).func.sdc $(HANDOFF)/$(1)/$(1).shift.sdc \
  $(HANDOFF)/$(1)/$(1).func.resolved.sdc
$(1)_EXTRACTED_VIEWS := $(3)/handoff_views

# The layout's own views hold the router's extraction, and the next level's
# synthesis and layout read them, so they stay as they are. The hand-off takes
# its parasitics from the extraction that sign-off runs, on the final DEF (a
# pattern rule in the Makefile), and its timing views, abstract and resolved
# constraints from a session of each corner on those parasitics.
$(1)_EXTRACTED_SESSION = FLOW_LEVEL=$(1) FLOW_BUILD=$(3)/pnr FLOW_VIEWS=$$($(1)_EXTRACTED_VIEWS) FLOW_MACROS=$(4) \
  FLOW_SDC=constraints/$(1)$(G).func.sdc FLOW_SPEF=$$($(1)_EXTRACTED_VIEWS)/$(1).spef FLOW_TIMER_SETUP=tools/timer.tcl
$(1)_EXTRACTED_INPUTS := $(3)/pnr/7_final.odb $$($(1)_EXTRACTED_VIEWS)/$(1).spef $(4) flow/handoff_views.tcl \
  constraints/$(1)$(G).func.sdc tools/timer.tcl

$$($(1)_EXTRACTED_VIEWS)/$(1)_ss.lib $$($(1)_EXTRACTED_VIEWS)/$(1).lef $$($(1)_EXTRACTED_VIEWS)/$(1).sdc &: $$($(1)_EXTRACTED_INPUTS)
	$$($(1)_EXTRACTED_SESSION) FLOW_CORNER=SS $$(call pnr,flow/handoff_views.tcl,$$(@D)/views_ss.log)

$$($(1)_EXTRACTED_VIEWS)/$(1)_tt.lib: $$($(1)_EXTRACTED_INPUTS)
	$$($(1)_EXTRACTED_SESSION) FLOW_CORNER=TT $$(call pnr,flow/handoff_views.tcl,$$(@D)/views_tt.log)

$$($(1)_EXTRACTED_VIEWS)/$(1)_ff.lib: $$($(1)_EXTRACTED_INPUTS)
	$$($(1)_EXTRACTED_SESSION) FLOW_CORNER=FF $$(call pnr,flow/handoff_views.tcl,$$(@D)/views_ff.log)

# routed layout, abstract, timing views, parasitics and netlist; one extraction
# serves every corner, as in sign-off
$(HANDOFF)/$(1)/$(1).gds: $(3)/views/$(1).gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).lef $$($(1)_HANDOFF_LIBS): $(HANDOFF)/$(1)/%: $$($(1)_EXTRACTED_VIEWS)/%
	$$(handoff_copy)

$$($(1)_HANDOFF_SPEFS): $$($(1)_EXTRACTED_VIEWS)/$(1).spef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).v: $(3)/pnr/final.v
	$$(handoff_copy)

# constraints of both modes, and the functional mode as the timer wrote it from
# the routed level, with the mean clock arrival resolved to a reference pin
$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1)$(G).%.sdc
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).func.resolved.sdc: $$($(1)_EXTRACTED_VIEWS)/$(1).sdc
	$$(handoff_copy)

# memory list, and the withdrawn-macro check on the netlist as handed off
$(HANDOFF)/$(1)/$(1).macros: build/macros/$(1).macros
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).withdrawn.txt: $(HANDOFF)/$(1)/$(1).v scripts/check_withdrawn.py scripts/macro_list.py
	rm -f $$(@D)/MANIFEST $$@
	python3 scripts/check_withdrawn.py $$< > $$@.run 2>&1 || { cat $$@.run; rm $$@.run; exit 1; }
	mv $$@.run $$@
	cat $$@

# spare groups of the routed level with their cells and places, and at the top
# the places of the metal-revision tie pairs, written by the map's own check;
# a level changed by a metal-only ECO lists the spares in use with their nets
$(HANDOFF)/$(1)/$(1).spares.json $(HANDOFF)/$(1)/$(1).spares.txt &: $(3)/pnr/final.def $(2) scripts/spare_map.py
	rm -f $(HANDOFF)/$(1)/MANIFEST
	mkdir -p $$(@D)
	python3 scripts/spare_map.py --level $(1) --def $$< $(SPARE_LEFS) $$$$(awk '{print "--lef", $$$$2}' $(2)) \
	  $$$$(test -f $(3)/pnr/eco.plan && echo --plan $(3)/pnr/eco.plan) \
	  --json $(HANDOFF)/$(1)/$(1).spares.json --text $(HANDOFF)/$(1)/$(1).spares.txt

# checks of the views, each log kept only when its check passes
$(HANDOFF)/checks/$(1).lef.log: $(HANDOFF)/$(1)/$(1).lef $(3)/pnr/final.def scripts/check_handoff_lef.py
	rm -f $(HANDOFF)/$(1)/MANIFEST $$@
	mkdir -p $$(@D)
	python3 scripts/check_handoff_lef.py --lef $$< --def $(3)/pnr/final.def --macro $(1) \
	  > $$@.run 2>&1 || { cat $$@.run; rm $$@.run; exit 1; }
	mv $$@.run $$@
	cat $$@

$(HANDOFF)/checks/$(1).liberty.log: $(HANDOFF)/$(1)/$(1).v $$($(1)_HANDOFF_LIBS) scripts/check_handoff_liberty.py
	rm -f $(HANDOFF)/$(1)/MANIFEST $$@
	mkdir -p $$(@D)
	python3 scripts/check_handoff_liberty.py --netlist $$< --top $(1) $$($(1)_HANDOFF_LIBS) \
	  > $$@.run 2>&1 || { cat $$@.run; rm $$@.run; exit 1; }
	mv $$@.run $$@
	cat $$@

# the timer reads the macros and blocks that the layout read
$(HANDOFF)/checks/$(1).sdc.log: $(HANDOFF)/$(1)/$(1).v $$($(1)_HANDOFF_SDC) $(2) \
  scripts/check_handoff_sdc.py scripts/handoff_sdc.tcl
	rm -f $(HANDOFF)/$(1)/MANIFEST $$@
	mkdir -p $$(@D)
	python3 scripts/check_handoff_sdc.py --netlist $$< --top $(1) --macros $(2) --threads $$(THREADS) \
	  --logs $(HANDOFF)/checks/$(1)_sdc $$($(1)_HANDOFF_SDC) > $$@.run 2>&1 || { cat $$@.run; rm $$@.run; exit 1; }
	mv $$@.run $$@
	cat $$@

# the abstract is release 1.0's in size and pins
$(HANDOFF)/checks/$(1).release.log: $(HANDOFF)/$(1)/$(1).lef $(REFERENCE)/$(1).lef scripts/check_release_abstract.py
	rm -f $(HANDOFF)/$(1)/MANIFEST $$@
	mkdir -p $$(@D)
	python3 scripts/check_release_abstract.py --macro $(1) --release-lef $(REFERENCE)/$(1).lef --build-lef $$< \
	  > $$@.run 2>&1 || { cat $$@.run; rm $$@.run; exit 1; }
	mv $$@.run $$@
	cat $$@

$(HANDOFF)/$(1)/MANIFEST: $$($(1)_HANDOFF_VIEWS) $$($(1)_HANDOFF_LIBS) $$($(1)_HANDOFF_SDC) $(2) \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).macros $(HANDOFF)/$(1)/$(1).withdrawn.txt \
  $(HANDOFF)/$(1)/$(1).spares.json $(HANDOFF)/$(1)/$(1).spares.txt \
  $(HANDOFF)/checks/$(1).lef.log $(HANDOFF)/checks/$(1).liberty.log $(HANDOFF)/checks/$(1).sdc.log \
  $(HANDOFF)/checks/$(1).release.log scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --out $$@ $$(sort $$(filter $(HANDOFF)/$(1)/%,$$^))
	cat $$@
endef

$(eval $(call handoff_level,dpu_tile,$(HANDOFF)/dpu_tile/dpu_tile.macros,$(TILE),build/macros/dpu_tile.macros))

# the top's layout read the memory list with the tile's abstract and slow view
# added, and that list goes with the top
$(eval $(call handoff_level,dpu_cluster,$(HANDOFF)/dpu_cluster/dpu_cluster.layout.macros,$(HANDOFF_TOP),$(HANDOFF_TOP)/pnr/dpu_cluster.macros))

$(HANDOFF)/dpu_cluster/dpu_cluster.layout.macros: $(HANDOFF_TOP)/pnr/dpu_cluster.macros
	$(handoff_copy)

# each check is seen to reject a small bad input of its own
handoff-rejects:
	mkdir -p build/rejects
	! python3 scripts/check_handoff_lef.py --lef tests/cases/handoff/handoff_bad.lef \
	  --def tests/cases/handoff/handoff_bad.def --macro handoff_bad > build/rejects/handoff_lef.log 2>&1
	grep "pin a\[1\] spans 2.304 to 2.322 um along the bottom edge in the layout, 2.448 to 2.466 um" \
	  build/rejects/handoff_lef.log
	grep "pin y is INPUT in the abstract and OUTPUT in the layout" build/rejects/handoff_lef.log
	! python3 scripts/check_handoff_liberty.py --netlist tests/cases/handoff/handoff_bad.v --top handoff_bad \
	  tests/cases/handoff/handoff_bad.lib > build/rejects/handoff_liberty.log 2>&1
	grep "a is \[2:0\] in the library, \[3:0\] in the netlist" build/rejects/handoff_liberty.log
	! python3 scripts/check_handoff_sdc.py --netlist tests/cases/handoff/handoff_bad.v --top handoff_bad \
	  --threads $(THREADS) --logs build/rejects/handoff_sdc tests/cases/handoff/handoff_bad.sdc \
	  > build/rejects/handoff_sdc.log 2>&1
	grep "\[WARNING STA-0366\] port 'enable' not found" build/rejects/handoff_sdc.log
	rm -rf build/rejects/handoff_manifest
	mkdir -p build/rejects/handoff_manifest
	cp tests/cases/handoff/handoff_bad.v tests/cases/handoff/handoff_bad.lef build/rejects/handoff_manifest
	! python3 scripts/handoff_manifest.py --out build/rejects/handoff_manifest/MANIFEST \
	  build/rejects/handoff_manifest/handoff_bad.v > build/rejects/handoff_manifest.log 2>&1
	grep "handoff_bad.lef is in the folder but not in the hand-off" build/rejects/handoff_manifest.log
