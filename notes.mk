# integration notes, written from the routed layouts, views and sign-off reports
# of both levels as they stand. Like the project checks, these targets build
# nothing, and the clock reports come from make top-reports.

# a grade's notes lie in a folder of their own beside release 1.0's
NOTES := doc/integration$(if $(GRADE),/$(GRADE))
NOTES_CHECK := build/notes$(G)/check
CLOCK_REPORTS ?= $(TOP)/pnr
NOTES_INPUTS = --build build --tile-report $(TILE_REPORT) --top-report $(TOP_REPORT) --cells $(CELL_LIBS) \
  $(if $(GRADE),--grade $(GRADE)) --top-folder $(notdir $(TOP))

.PHONY: integration-notes integration-notes-check integration-notes-rejects release-registers reg-map-rejects

# the register map and its change against release 1.3's, whose map is kept in
# the reference folder
REGISTERS_REFERENCE := reference/release-1.3/registers.txt
registers_page = python3 scripts/reg_map.py --rtl rtl --reference $(REGISTERS_REFERENCE) --rst $(1)/registers.rst

# the hand-off carries the committed notes of its grade, which
# integration-notes-check holds to the build
HANDOFF_NOTES := $(addprefix $(HANDOFF)/notes/,$(notdir $(wildcard $(NOTES)/*.rst)))

handoff: $(HANDOFF)/notes/MANIFEST

$(HANDOFF)/notes/%.rst: $(NOTES)/%.rst
	$(handoff_copy)

$(HANDOFF)/notes/MANIFEST: $(HANDOFF_NOTES) scripts/handoff_manifest.py
	$(if $(HANDOFF_NOTES),,$(error no integration notes in $(NOTES)))
	python3 scripts/handoff_manifest.py --out $@ $(HANDOFF_NOTES)
	cat $@

integration-notes:
	python3 scripts/integration_tables.py $(NOTES_INPUTS) --clock-reports $(CLOCK_REPORTS) --out $(NOTES)
	$(call registers_page,$(NOTES))

# the committed notes must be what the build gives now; a grade's notes in a
# folder of their own are checked by that grade's run
integration-notes-check:
	rm -rf $(NOTES_CHECK)
	python3 scripts/integration_tables.py $(NOTES_INPUTS) --clock-reports $(CLOCK_REPORTS) --out $(NOTES_CHECK)
	$(call registers_page,$(NOTES_CHECK))
	diff -ru $(addprefix -x ,$(notdir $(patsubst %/,%,$(wildcard $(NOTES)/*/)))) $(NOTES) $(NOTES_CHECK) > $(NOTES_CHECK).diff || \
	  { cat $(NOTES_CHECK).diff; echo "stale integration notes in $(NOTES), rerun make integration-notes"; exit 1; }
	echo "integration notes in $(NOTES) match the build"

# the check must fail on a copy of the notes with one pin edited by hand, on a
# clock report with a line that does not parse and on a missing sign-off report
NOTES_BAD := build/notes$(G)/bad

integration-notes-rejects:
	rm -rf $(NOTES_BAD)
	mkdir -p $(NOTES_BAD)
	cp -r $(NOTES) $(NOTES_BAD)/edited
	cp tests/cases/integration_notes/pins.rst $(NOTES_BAD)/edited/pins.rst
	! $(MAKE) --no-print-directory integration-notes-check NOTES=$(NOTES_BAD)/edited \
	  NOTES_CHECK=$(NOTES_BAD)/edited_check > $(NOTES_BAD)/edited.log 2>&1
	grep "^diff -ru .*$(NOTES_BAD)/edited/pins.rst " $(NOTES_BAD)/edited.log
	! $(MAKE) --no-print-directory integration-notes-check CLOCK_REPORTS=tests/cases/integration_notes \
	  NOTES_CHECK=$(NOTES_BAD)/clocks > $(NOTES_BAD)/clocks.log 2>&1
	grep "clocks_ss.rpt: cannot read 'clocks ss: u_tile0 clk at" $(NOTES_BAD)/clocks.log
	! $(MAKE) --no-print-directory integration-notes-check TOP_REPORT=$(NOTES_BAD)/report.json \
	  NOTES_CHECK=$(NOTES_BAD)/report > $(NOTES_BAD)/report.log 2>&1
	grep "sign-off report is missing: $(NOTES_BAD)/report.json" $(NOTES_BAD)/report.log
	test ! -e $(NOTES_BAD)/clocks -a ! -e $(NOTES_BAD)/report

# release 1.3's map from its RTL, which is release 1.2's with the change's patch
release-registers:
	rm -rf build/release-1.3
	mkdir -p build/release-1.3
	git archive f775a6e rtl eco/m1/rtl.patch | tar -x -C build/release-1.3
	patch -d build/release-1.3 -p1 --quiet < build/release-1.3/eco/m1/rtl.patch
	python3 scripts/reg_map.py --rtl build/release-1.3/rtl --text $(REGISTERS_REFERENCE) \
	  --source "release 1.3's rtl/ (f775a6e) with its eco/m1/rtl.patch applied"

# a register port whose REV address is never read
reg-map-rejects:
	mkdir -p build/rejects
	! python3 scripts/reg_map.py --rtl tests/cases/reg_map --text build/rejects/registers.txt > build/rejects/reg_map.log 2>&1
	grep "ADDR_REV is neither read nor written" build/rejects/reg_map.log
