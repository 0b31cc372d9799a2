# integration notes, written from the routed layouts, views and sign-off reports
# of the tile and the released top (release 1.3's, changed in metal) as they
# stand. Like the project checks, these targets build nothing, and the clock
# reports come from make release-reports.

# a grade's notes lie in a folder of their own beside release 1.0's
NOTES := doc/integration$(if $(GRADE),/$(GRADE))
NOTES_CHECK := build/notes$(G)/check
CLOCK_REPORTS ?= $(RELEASE_TOP)/pnr
NOTES_INPUTS = --build build --tile-report $(TILE_REPORT) --top-report $(TOP_REPORT) --cells $(CELL_LIBS) \
  $(if $(GRADE),--grade $(GRADE)) --top-folder $(notdir $(RELEASE_TOP))

.PHONY: integration-notes integration-notes-check integration-notes-rejects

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

# the committed notes must be what the build gives now; a grade's notes in a
# folder of their own are checked by that grade's run
integration-notes-check:
	rm -rf $(NOTES_CHECK)
	python3 scripts/integration_tables.py $(NOTES_INPUTS) --clock-reports $(CLOCK_REPORTS) --out $(NOTES_CHECK)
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
