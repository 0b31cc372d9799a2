# survivors of the top's mutant check whose changed value no output reads,
# guarded by the checks in tb/dpu_checks.sv, which the bench's own runs
# cannot carry because they must not reach inside dut

POPPY ?= poppy
GUARDS := build/guards
GUARD_TESTS := workload r1_wrap short_rows zeros specials passes16 backpressure reset_core reset_cfg \
  regs tiny_terms stalled_drain rev
GUARD_PERIOD := 1.176
GUARD_RTL := $(TOP_RTL) $(filter-out $(TOP_RTL),$(TILE_RTL))
GUARD_BENCH := tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/AND2x2_ASAP7_75t_L.sv tb/cells/TIEHIx1_ASAP7_75t_L.sv \
  tb/cells/TIELOx1_ASAP7_75t_L.sv rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_64x64.sv tb/dpu_checks.sv \
  tb/dpu_tb.sv

.PHONY: mutant-guards mutant-guards-rejects mutant-guard-5-rejects mutant-guard-5-tile-rejects \
  mutant-guard-25-rejects mutant-guard-101-rejects mutant-guard-103-rejects mutant-guard-pipe-rejects

mutant-checks: mutant-guards
mutant-rejects: mutant-guards-rejects

# $(call guard_sim,FILES,TEST,LOG) runs the bench with its checks once
define guard_sim
$(POPPY) sim --top dpu_tb --timescale 1ns/1ps --threads $(THREADS) --seed 1 -I rtl $(1) \
  +test=$(2) +period_ns=$(GUARD_PERIOD) > $(3) 2>&1
endef

# every run of the bench passes with the checks bound into the RTL
mutant-guards: $(GUARD_RTL) $(GUARD_BENCH)
	mkdir -p $(GUARDS)/rtl
	for test in $(GUARD_TESTS); do \
	  $(call guard_sim,$(GUARD_RTL) $(GUARD_BENCH),$$test,$(GUARDS)/rtl/$$test.log) \
	    || { tail -5 $(GUARDS)/rtl/$$test.log; exit 1; }; \
	  grep -qx "BENCH PASS" $(GUARDS)/rtl/$$test.log || { echo "$$test: no pass line"; exit 1; }; \
	  echo "$$test: BENCH PASS"; \
	done

# $(call guard_bites,FOLDER,ORIGINALS,COPIES,TEST,MESSAGE) passes only when the
# run on the broken copies fails with the check's message
define guard_bites
	if $(call guard_sim,$(filter-out $(2),$(GUARD_RTL)) $(3) $(GUARD_BENCH),$(4),$(1)/sim.log); then \
	  echo "the bench and its checks passed the broken copy in $(1)"; exit 1; fi
	grep -m 1 "$(5)" $(1)/sim.log
	grep -c "$(5)" $(1)/sim.log
endef

# 5: a sequencer that marks idle beats valid, with the pass counter reset to 8
# as in the mutant, so the idle beats carry the reset value to the tiles
$(GUARDS)/5/job_seq.sv: rtl/job_seq.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $(@D)/job_seq_mutant.sv --after "state <= IDLE;" --old "pass <= '0;" --new "pass <= 4'd8;"
	python3 scripts/mutant_copy.py $(@D)/job_seq_mutant.sv $@ --after "end else begin" --old "bc_valid <= rd_fire;" \
	  --new "bc_valid <= rd_fire | (state == IDLE);"

mutant-guard-5-rejects: $(GUARDS)/5/job_seq.sv $(GUARD_RTL) $(GUARD_BENCH)
	$(call guard_bites,$(GUARDS)/5,rtl/job_seq.sv,$(GUARDS)/5/job_seq.sv,workload,job_seq_checks: broadcast beat before a START)

# 5 at the tile: row-switch reads without the valid flag, beside the mutant's
# sequencer, so idle beats after reset read the counter's reset value
$(GUARDS)/5_tile/dpu_tile.sv: rtl/dpu_tile.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "u_acc_store" --old "(valid[0] & first[0] & ~pass_first[0])" \
	  --new "(first[0] & ~pass_first[0])"

$(GUARDS)/5_tile/job_seq.sv: rtl/job_seq.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "state <= IDLE;" --old "pass <= '0;" --new "pass <= 4'd8;"

mutant-guard-5-tile-rejects: $(GUARDS)/5_tile/dpu_tile.sv $(GUARDS)/5_tile/job_seq.sv $(GUARD_RTL) $(GUARD_BENCH)
	$(call guard_bites,$(GUARDS)/5_tile,rtl/dpu_tile.sv rtl/job_seq.sv,$(GUARDS)/5_tile/dpu_tile.sv $(GUARDS)/5_tile/job_seq.sv,workload,tile_checks: row-switch read without a broadcast beat)

# 25: the last beat of a pass counted one too far for an even vector count, so
# the broadcast runs dry while the sequencer is still in ACT
$(GUARDS)/25/job_seq.sv: rtl/job_seq.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "beat_last <=" --old "((vec_total - 1'b1) >> 1)" --new "(vec_total >> 1)"

mutant-guard-25-rejects: $(GUARDS)/25/job_seq.sv $(GUARD_RTL) $(GUARD_BENCH)
	$(call guard_bites,$(GUARDS)/25,rtl/job_seq.sv,$(GUARDS)/25/job_seq.sv,workload,job_seq_checks: no vector left)

# 101: the normalizer merges every tile's dr_data without its dr_valid
$(GUARDS)/101/drain_norm.sv: rtl/drain_norm.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "merged = '0;" --old "(tile_dr_data[t] & {ROW_REC_BITS{tile_dr_valid[t]}})" \
	  --new "tile_dr_data[t]"

mutant-guard-101-rejects: $(GUARDS)/101/drain_norm.sv $(GUARD_RTL) $(GUARD_BENCH)
	$(call guard_bites,$(GUARDS)/101,rtl/drain_norm.sv,$(GUARDS)/101/drain_norm.sv,workload,drain_checks: captured row differs)

# 103: the output stage leaves reset with a read in flight, so the first beat
# after a reset carries the buffer's read data from before any read
$(GUARDS)/103/res_buf.sv: rtl/res_buf.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "read_ptr <= '0;" --old "in_flight <= 1'b0;" --new "in_flight <= 1'b1;"

mutant-guard-103-rejects: $(GUARDS)/103/res_buf.sv $(GUARD_RTL) $(GUARD_BENCH)
	$(call guard_bites,$(GUARDS)/103,rtl/res_buf.sv,$(GUARDS)/103/res_buf.sv,reset_core,res_buf_checks: result beat offered before)

# the normalizer's clock gate shut one cycle early, before the pair's second
# sum reaches sum_data; the assertion in drain_norm.sv has to fire
$(GUARDS)/pipe/drain_norm.sv: rtl/drain_norm.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "localparam int PIPE_CYCLES" --old "= 13;" --new "= 12;"

mutant-guard-pipe-rejects: $(GUARDS)/pipe/drain_norm.sv $(GUARD_RTL) $(GUARD_BENCH)
	$(call guard_bites,$(GUARDS)/pipe,rtl/drain_norm.sv,$(GUARDS)/pipe/drain_norm.sv,workload,drain_norm: a sum in the pipeline with its clock off)

mutant-guards-rejects: mutant-guard-5-rejects mutant-guard-5-tile-rejects mutant-guard-25-rejects \
  mutant-guard-101-rejects mutant-guard-103-rejects mutant-guard-pipe-rejects

# START_LOST's checks over every run of the bench and the START_LOST tests
# alone, on the RTL at its own metal revision and on a copy of the package at
# a later one
LOST_GUARDS := $(GUARDS)/lost
LOST_TESTS := $(GUARD_TESTS) start_lost busy_fall lost_core_reset lost_cfg_reset
LOST_METAL := 3
LOST_METAL_TESTS := regs rev start_lost busy_fall
LOST_METAL_PKG := $(LOST_GUARDS)/metal$(LOST_METAL)/dpu_rev_pkg.sv
LOST_BENCH := $(filter-out tb/dpu_checks.sv,$(GUARD_BENCH))

.PHONY: lost-guards lost-guards-rejects lost-guard-set-rejects lost-guard-clear-rejects \
  lost-guard-cfg-rejects lost-guard-core-rejects lost-guard-never-rejects lost-guard-drain-rejects \
  lost-guard-edge-rejects lost-guard-metal-rejects

$(LOST_METAL_PKG): rtl/dpu_rev_pkg.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "METAL_REV" --old "8'd0" --new "8'd$(LOST_METAL)"

lost-guards: $(GUARD_RTL) $(GUARD_BENCH) $(LOST_METAL_PKG)
	mkdir -p $(LOST_GUARDS)/rtl $(LOST_GUARDS)/metal$(LOST_METAL)
	for test in $(LOST_TESTS); do \
	  $(call guard_sim,$(GUARD_RTL) $(GUARD_BENCH),$$test,$(LOST_GUARDS)/rtl/$$test.log) \
	    || { tail -5 $(LOST_GUARDS)/rtl/$$test.log; exit 1; }; \
	  grep -qx "BENCH PASS" $(LOST_GUARDS)/rtl/$$test.log || { echo "$$test: no pass line"; exit 1; }; \
	  echo "$$test: BENCH PASS"; \
	done
	for test in $(LOST_METAL_TESTS); do \
	  $(call guard_sim,+metal_rev=$(LOST_METAL) $(filter-out rtl/dpu_rev_pkg.sv,$(GUARD_RTL)) $(LOST_METAL_PKG) \
	    $(GUARD_BENCH),$$test,$(LOST_GUARDS)/metal$(LOST_METAL)/$$test.log) \
	    || { tail -5 $(LOST_GUARDS)/metal$(LOST_METAL)/$$test.log; exit 1; }; \
	  grep -qx "BENCH PASS" $(LOST_GUARDS)/metal$(LOST_METAL)/$$test.log || { echo "$$test: no pass line"; exit 1; }; \
	  echo "$$test at metal revision $(LOST_METAL): BENCH PASS"; \
	done

# $(call lost_bites,NAME,TEST,BENCH_MESSAGE,CHECK_MESSAGE) runs TEST on the
# copy in $(LOST_GUARDS)/NAME, once with the bench alone and once with the
# checks, and passes only when each run fails with its own message. The bench
# reports its errors without $$error, so its run is judged by the last line.
define lost_bites
	$(call guard_sim,$(filter-out rtl/reg_port.sv,$(GUARD_RTL)) $(LOST_GUARDS)/$(1)/reg_port.sv \
	  $(LOST_BENCH),$(2),$(LOST_GUARDS)/$(1)/bench.log) || true
	test "$$(tail -1 $(LOST_GUARDS)/$(1)/bench.log)" != "BENCH PASS" \
	  || { echo "the bench passed the broken copy in $(LOST_GUARDS)/$(1)"; exit 1; }
	grep -m 1 "$(3)" $(LOST_GUARDS)/$(1)/bench.log
	if $(call guard_sim,$(filter-out rtl/reg_port.sv,$(GUARD_RTL)) $(LOST_GUARDS)/$(1)/reg_port.sv \
	  $(GUARD_BENCH),$(2),$(LOST_GUARDS)/$(1)/checks.log); then \
	  echo "the checks passed the broken copy in $(LOST_GUARDS)/$(1)"; exit 1; fi
	grep -m 1 "$(4)" $(LOST_GUARDS)/$(1)/checks.log
endef

# $(call lost_expect,NAME,FILES,TEST,OPTIONS,MESSAGE) passes only when the bench
# alone fails TEST on FILES with MESSAGE
define lost_expect
	mkdir -p $(LOST_GUARDS)/$(1)
	$(call guard_sim,$(4) $(2) $(LOST_BENCH),$(3),$(LOST_GUARDS)/$(1)/bench.log) || true
	test "$$(tail -1 $(LOST_GUARDS)/$(1)/bench.log)" != "BENCH PASS" \
	  || { echo "the bench passed in $(LOST_GUARDS)/$(1)"; exit 1; }
	grep -m 1 "$(5)" $(LOST_GUARDS)/$(1)/bench.log
endef

# set by every START, taken or not
$(LOST_GUARDS)/set/reg_port.sv: rtl/reg_port.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "a START that the sequencer ignores" \
	  --old "if (start && busy)" --new "if (start)"

lost-guard-set-rejects: $(LOST_GUARDS)/set/reg_port.sv $(GUARD_RTL) $(GUARD_BENCH)
	$(call lost_bites,set,start_lost,START_LOST after a START while idle,both started a job and set START_LOST)

# cleared by a written 0 instead of a 1
$(LOST_GUARDS)/clear/reg_port.sv: rtl/reg_port.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "a START that the sequencer ignores" \
	  --old "wdata_held[3]" --new "!wdata_held[3]"

lost-guard-clear-rejects: $(LOST_GUARDS)/clear/reg_port.sv $(GUARD_RTL) $(GUARD_BENCH)
	$(call lost_bites,clear,start_lost,STATUS after writing 0 to START_LOST,START_LOST changed without)

# cleared by the register-port reset as well
$(LOST_GUARDS)/cfg/reg_port.sv: rtl/reg_port.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "a START that the sequencer ignores" \
	  --old "end else if (write" --new "end else if (!cfg_rst_core_n || write"

lost-guard-cfg-rejects: $(LOST_GUARDS)/cfg/reg_port.sv $(GUARD_RTL) $(GUARD_BENCH)
	$(call lost_bites,cfg,lost_cfg_reset,first cycle after a register-port reset,START_LOST changed without)

# kept by a core reset alone; the register-port reset of power-up still clears it
$(LOST_GUARDS)/core/reg_port.sv: rtl/reg_port.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "kind_sticky <= 1'b0;" \
	  --old "start_lost <= 1'b0;" --new "start_lost <= start_lost & cfg_rst_core_n;"

lost-guard-core-rejects: $(LOST_GUARDS)/core/reg_port.sv $(GUARD_RTL) $(GUARD_BENCH)
	$(call lost_bites,core,lost_core_reset,first cycle after a core reset,not cleared by the core reset)

# never set, as in a port without the bit
$(LOST_GUARDS)/never/reg_port.sv: rtl/reg_port.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "if (start && busy)" \
	  --old "start_lost <= 1'b1;" --new "start_lost <= 1'b0;"

lost-guard-never-rejects: $(LOST_GUARDS)/never/reg_port.sv $(GUARD_RTL) $(GUARD_BENCH)
	$(call lost_bites,never,start_lost,START_LOST after a START while busy,START while BUSY did not set START_LOST)

# set by a START while DRAIN, which outlasts BUSY, so the first START taken
# after BUSY falls also sets the bit
$(LOST_GUARDS)/drain/reg_port.sv: rtl/reg_port.sv scripts/mutant_copy.py
	mkdir -p $(@D)
	python3 scripts/mutant_copy.py $< $@ --after "a START that the sequencer ignores" \
	  --old "if (start && busy)" --new "if (start && draining)"

lost-guard-drain-rejects: $(LOST_GUARDS)/drain/reg_port.sv $(GUARD_RTL) $(GUARD_BENCH)
	$(call lost_bites,drain,busy_fall,expected BUSY or START_LOST alone,both started a job and set START_LOST)

# the BUSY sweep expecting the same edge at both parities of the release
lost-guard-edge-rejects: $(GUARD_RTL) $(GUARD_BENCH)
	$(call lost_expect,edge,$(GUARD_RTL),busy_fall,+fall_odd_delay=0,against the edge at)

# REV read at metal revision 0 on a package at a later one
lost-guard-metal-rejects: $(LOST_METAL_PKG) $(GUARD_RTL) $(GUARD_BENCH)
	$(call lost_expect,metal,$(filter-out rtl/dpu_rev_pkg.sv,$(GUARD_RTL)) $(LOST_METAL_PKG),rev,,REV after reset)

lost-guards-rejects: lost-guard-set-rejects lost-guard-clear-rejects lost-guard-cfg-rejects lost-guard-core-rejects \
  lost-guard-never-rejects lost-guard-drain-rejects lost-guard-edge-rejects lost-guard-metal-rejects
