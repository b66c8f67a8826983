# Memory BIST's tests
# eco/mbist_tests.patch adds to the testbench the memory test run, the stall run's second seed and
# a frac 0 record after the reset phase run's resets, and to the copy of the memory model the
# planting of faults, by added lines alone. The source copy's rule applies it. Its data comes from
# model/gen_mbist.py and the runs from the bench key of design_mbist.json.

MBIST_BENCH_DIR   := $(MBIST_DIR)/bench
MBIST_BENCH_JSON  := design_mbist.json
MBIST_BENCH_RUN   := +test=mbist +period_ns=0.889
MBIST_BENCH_RTL    = $(shell python3 -c 'import json; print(" ".join(name.split("/src/", 1)[1] for name in json.load(open("$(MBIST_BENCH_JSON)"))["files"]))')

# $(1) is the build folder, $(2) the source copy. One shell line, so that loops can use it.
define MBIST_T_BUILD
	rm -rf $(1)/obj && mkdir -p $(1) && $(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module halfbeak_tb --Mdir $(1)/obj -j 4 --build-jobs 4 --output-split 3000 -o halfbeak_tb \
	  -v $(KIT_SEQ_MODEL) $(2)/tb/models/fakeram_256x64.sv $(addprefix $(2)/,$(MBIST_BENCH_RTL)) $(2)/tb/halfbeak_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# A run's name, as sign-off gives it: its plusargs without the folders of their values
define MBIST_T_RUN_NAME
$$(echo "$$plusargs" | tr -d '+' | sed -E 's#=[^ ]*/#=#g' | tr ' ' ',')
endef

.PHONY: mbist-tests-check mbist-tests-fails mbist-cases mbist-cases-fails mbist-bench mbist-bench-fails \
  mbist-assert-fails mbist-mutants mbist-mutants-check mbist-mutants-fails

# Patch
mbist-tests-check:
	$(call adds_only_check,$(MBIST_T_PATCH_CHECK))

# The check must fail on a copy of the patch that also changes one line of the testbench, here the
# default test's name.
MBIST_T_PATCH_BAD := $(MBIST_DIR)/tests_patch_fails

mbist-tests-fails: $(MBIST_SRC)/applied
	rm -rf $(MBIST_T_PATCH_BAD)
	mkdir -p $(MBIST_T_PATCH_BAD)
	cd $(MBIST_T_PATCH_BAD) && cp -r $(abspath $(MBIST_BASE)) a && cp -r $(abspath $(MBIST_RELEASED)) b
	patch -p1 -s -d $(MBIST_T_PATCH_BAD)/a < $(MBIST_PATCH)
	sed -i 's/^  string       test_name = "workload";$$/  string       test_name = "mbist";/' $(MBIST_T_PATCH_BAD)/b/tb/halfbeak_tb.sv
	cd $(MBIST_T_PATCH_BAD) && diff -ruN a b > bad.patch || true
	grep -q '^-.*test_name = "workload";' $(MBIST_T_PATCH_BAD)/bad.patch
	status=0; $(MAKE) --no-print-directory mbist-tests-check MBIST_T_PATCH_CHECK=$(MBIST_T_PATCH_BAD)/bad.patch \
	  > $(MBIST_T_PATCH_BAD)/check.log 2>&1 || status=$$?; cat $(MBIST_T_PATCH_BAD)/check.log; test $$status -ne 0
	grep -q "bad.patch changes existing lines" $(MBIST_T_PATCH_BAD)/check.log

# Data
mbist-cases:
	python3 model/gen_mbist.py

# With the faults of one macro left out, the generator must stop and write nothing.
MBIST_T_CASES_BAD := $(MBIST_DIR)/cases_fails

mbist-cases-fails:
	rm -rf $(MBIST_T_CASES_BAD)
	mkdir -p $(MBIST_T_CASES_BAD)
	status=0; python3 model/gen_mbist.py --unfaulted 7 --out $(MBIST_T_CASES_BAD)/out > $(MBIST_T_CASES_BAD)/generate.log 2>&1 \
	  || status=$$?; cat $(MBIST_T_CASES_BAD)/generate.log; test $$status -eq 1
	grep -q '^FAIL macro 7 is never faulted$$' $(MBIST_T_CASES_BAD)/generate.log
	test ! -e $(MBIST_T_CASES_BAD)/out

# Bench
# Every run of the design file, each timed, from the project's root. Sign-off allows 40 s for
# all of them in its own simulator build.
MBIST_BENCH_RUNS    = python3 -c 'import json; print("\n".join(json.load(open("$(MBIST_BENCH_JSON)"))["bench"]["plusargs"]))'
MBIST_BENCH_SECONDS = python3 -c 'import json; print(json.load(open("$(MBIST_BENCH_JSON)"))["bench"]["seconds"])'

$(MBIST_BENCH_DIR)/obj/halfbeak_tb: $(MBIST_SRC)/applied
	$(call MBIST_T_BUILD,$(MBIST_BENCH_DIR),$(MBIST_SRC))

mbist-bench: $(MBIST_BENCH_DIR)/obj/halfbeak_tb
	$(MBIST_BENCH_RUNS) > $(MBIST_BENCH_DIR)/runs.txt
	failed=0; total=0; while read -r plusargs; do \
	  name=$(MBIST_T_RUN_NAME); \
	  start=$$(date +%s.%N); \
	  $(MBIST_BENCH_DIR)/obj/halfbeak_tb $$plusargs +period_ns=0.889 > $(MBIST_BENCH_DIR)/$$name.log 2>&1 || true; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  total=$$(awk "BEGIN { print $$total + $$seconds }"); \
	  if $(call lp_bench_passed,$(MBIST_BENCH_DIR)/$$name.log); then echo "PASS $$name $$seconds s"; \
	  else echo "FAIL $$name $$seconds s (see $(MBIST_BENCH_DIR)/$$name.log)"; failed=1; fi; \
	done < $(MBIST_BENCH_DIR)/runs.txt; \
	echo "$$(wc -l < $(MBIST_BENCH_DIR)/runs.txt) runs, $$total s together, against sign-off's $$($(MBIST_BENCH_SECONDS)) s"; \
	grep -h '^FIGURE mbist_' $(MBIST_BENCH_DIR)/*.log; \
	grep -h '^test [0-9]*: faults in' $(MBIST_BENCH_DIR)/*.log; \
	test $$failed -eq 0

# The memory test run must fail on expected data with one fail bit changed, here macro 8's in
# test 1. It runs in a folder of its own that holds the changed data.
MBIST_BENCH_BAD := $(MBIST_DIR)/bench_fails

mbist-bench-fails: $(MBIST_BENCH_DIR)/obj/halfbeak_tb
	rm -rf $(MBIST_BENCH_BAD)
	mkdir -p $(MBIST_BENCH_BAD)/tests/cases
	ln -s $(abspath tests/cases/bench) $(MBIST_BENCH_BAD)/tests/cases/bench
	cp -r tests/cases/mbist $(MBIST_BENCH_BAD)/tests/cases/
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
	  data = [i for i, line in enumerate(lines) if line and not line.startswith("//")]; \
	  lines[data[8]] = "%08x" % (int(lines[data[8]], 16) ^ 1 << 12); open(sys.argv[1], "w").write("\n".join(lines))' \
	  $(MBIST_BENCH_BAD)/tests/cases/mbist/tests.hex
	! cmp -s tests/cases/mbist/tests.hex $(MBIST_BENCH_BAD)/tests/cases/mbist/tests.hex
	cd $(MBIST_BENCH_BAD) && $(abspath $(MBIST_BENCH_DIR))/obj/halfbeak_tb $(MBIST_BENCH_RUN) > mbist.log 2>&1 || true
	grep 'BENCH FAIL' $(MBIST_BENCH_BAD)/mbist.log || true
	if $(call lp_bench_passed,$(MBIST_BENCH_BAD)/mbist.log); then echo "the run passed on a wrong fail bit"; exit 1; fi
	grep -q 'test 1 with faults in macros 300 ends with .* MACRO_FAIL 300 .*, expected .* MACRO_FAIL 200 ' $(MBIST_BENCH_BAD)/mbist.log

# Assertions
# Each new assertion must fail on a copy of the RTL changed by sed: a test read that raises
# bc_valid, both buffers read at once, and the edge buffers' write-only and read-only elements
# issued every cycle. Each line: assertion@file@sed script
define MBIST_T_ASSERTIONS
no_record_in_test@hb_sequencer.sv@s/^      bc_valid <= s1_valid;$$/      bc_valid <= s1_valid | s1_test_read;/
one_buffer_read@hb_sequencer.sv@s/| ({2{test_read}} \& {test_read_buffer, ~test_read_buffer});/| {2{test_read}};/
buffer_writes_apart@hb_mbist.sv@s/assign stretch = edge_phase \&\& (element == 3'd0 || element == 3'd5);/assign stretch = edge_phase \&\& element == 3'd5;/
buffer_reads_apart@hb_mbist.sv@s/assign stretch = edge_phase \&\& (element == 3'd0 || element == 3'd5);/assign stretch = edge_phase \&\& element == 3'd0;/
endef
export MBIST_T_ASSERTIONS

MBIST_T_ASSERT_BAD := $(MBIST_DIR)/assert_fails

mbist-assert-fails: $(MBIST_SRC)/applied
	rm -rf $(MBIST_T_ASSERT_BAD)
	mkdir -p $(MBIST_T_ASSERT_BAD)
	failed=0; while IFS='@' read -r assertion file script; do \
	  copy=$(MBIST_T_ASSERT_BAD)/$$assertion; mkdir -p $$copy; cp -r $(MBIST_SRC)/rtl $(MBIST_SRC)/tb $$copy/; \
	  sed -i "$$script" $$copy/rtl/$$file; \
	  if cmp -s $(MBIST_SRC)/rtl/$$file $$copy/rtl/$$file; then echo "$$assertion: the sed script changes nothing"; failed=1; continue; fi; \
	  ( $(call MBIST_T_BUILD,$$copy,$$copy) ) || { echo "$$assertion: the build failed"; failed=1; continue; }; \
	  $$copy/obj/halfbeak_tb $(MBIST_BENCH_RUN) +verilator+error+limit+1000 > $$copy/run.log 2>&1 || true; \
	  if grep -m1 -E "Assertion failed in [^ ]*\.$$assertion" $$copy/run.log; then :; \
	  else echo "$$assertion did not fail (see $$copy/run.log)"; failed=1; fi; \
	done <<< "$$MBIST_T_ASSERTIONS"; test $$failed -eq 0

# Mutants
# Hand-written mutants of the BIST logic, each a sed script on one file of a copy of the source.
# A mutant is caught when its run fails. One given a reason is argued equivalent and must pass.
# Each line: name@file@sed script@reason
define MBIST_T_MUTANTS
start_dropped@hb_csr.sv@s/assign mbist_start = accept \&\& access_write \&\& hit_mbist_ctrl \&\& access_wdata\[0\];/assign mbist_start = 1'b0;/@
start_on_zero@hb_csr.sv@s/assign mbist_start = accept \&\& access_write \&\& hit_mbist_ctrl \&\& access_wdata\[0\];/assign mbist_start = accept \&\& access_write \&\& hit_mbist_ctrl;/@
idle_in_test@hb_csr.sv@s/status_idle <= !run \&\& engine_idle \&\& !mbist_busy;/status_idle <= !run \&\& engine_idle;/@
run_written_in_test@hb_csr.sv@s/|| (hit_ctrl \&\& access_write \&\& mbist_busy);/;/@
status_reads_zero@hb_csr.sv@s/WORD_MBIST_STATUS: register_value = mbist_status;/WORD_MBIST_STATUS: register_value = 32'd0;/@
done_kept_at_start@hb_mbist.sv@/if (start) begin/,/end/s/done <= 1'b0;/done <= done;/@
fails_kept_at_start@hb_mbist.sv@/if (start) begin/,/end/s/macro_fail <= '0;/macro_fail <= macro_fail;/@
fail_word_kept_at_start@hb_mbist.sv@/if (start) begin/,/end/s/fail_word <= '0;/fail_word <= fail_word;/@
busy_reset_lost@hb_mbist.sv@/if (!rst_n) begin/,/end else/s/busy <= 1'b0;/busy <= busy;/@
fails_reset_lost@hb_mbist.sv@/if (!rst_n) begin/,/end else/s/macro_fail <= '0;/macro_fail <= macro_fail;/@
fail_macro_reset_lost@hb_mbist.sv@/if (!rst_n) begin/,/end else/s/fail_macro <= '0;/fail_macro <= fail_macro;/@
fail_word_reset_lost@hb_mbist.sv@/if (!rst_n) begin/,/end else/s/fail_word <= '0;/fail_word <= fail_word;/@
third_element_up@hb_mbist.sv@s/assign word = (element == 3'd3 || element == 3'd4) ? ~word_count : word_count;/assign word = (element == 3'd4) ? ~word_count : word_count;/@
fourth_element_up@hb_mbist.sv@s/assign word = (element == 3'd3 || element == 3'd4) ? ~word_count : word_count;/assign word = (element == 3'd3) ? ~word_count : word_count;/@
solid_only@hb_mbist.sv@s/assign pattern = {value ^ (background \& ~word\[0\]), value ^ (background \& word\[0\])};/assign pattern = {value, value};/@
checkerboard_mirrored@hb_mbist.sv@s/assign pattern = {value ^ (background \& ~word\[0\]), value ^ (background \& word\[0\])};/assign pattern = {value ^ (background \& word[0]), value ^ (background \& ~word[0])};/@
last_read_inverted@hb_mbist.sv@s/: (element == 3'd2 || element == 3'd4) ? !step/: (element == 3'd2 || element == 3'd4 || element == 3'd5) ? !step/@
buffer_one_writes_only@hb_mbist.sv@s/follow_read <= op_read;/follow_read <= 1'b0;/@
buffer_one_idle@hb_mbist.sv@s/follow_valid <= buffer_issue;/follow_valid <= 1'b0;/@
highest_macro_first@hb_mbist.sv@s/for (int m = 9; m >= 0; m--) begin/for (int m = 0; m <= 9; m++) begin/@
last_fail_recorded@hb_mbist.sv@s/if (|miss \&\& !failed) begin/if (|miss) begin/@
fails_not_kept@hb_mbist.sv@s/macro_fail <= macro_fail | miss;/macro_fail <= miss;/@
buffer_word_late@hb_mbist.sv@s/: word_delay\[BUFFER_LATENCY - 1\];/: word_delay[TABLE_LATENCY - 1];/@
table_word_late@hb_mbist.sv@s/localparam int TABLE_LATENCY = 6;/localparam int TABLE_LATENCY = 7;/@
table_word_early@hb_mbist.sv@s/localparam int TABLE_LATENCY = 6;/localparam int TABLE_LATENCY = 5;/@
buffer_word_early@hb_mbist.sv@s/localparam int BUFFER_LATENCY = 5;/localparam int BUFFER_LATENCY = 4;/@
drain_short@hb_mbist.sv@s/localparam int DRAIN_CYCLES = 7;/localparam int DRAIN_CYCLES = 5;/@
drain_six@hb_mbist.sv@s/localparam int DRAIN_CYCLES = 7;/localparam int DRAIN_CYCLES = 6;/@buffer 1's last compare arrives six cycles after the last issue, within six drain cycles, so the test only ends a cycle sooner
edge_mode_off@hb_mbist.sv@s/edge_mode <= busy \&\& edge_phase \&\& !draining;/edge_mode <= 1'b0;/@
write_on_last_half@hb_mbist.sv@s/half <= stretch \&\& !half \&\& !(issue \&\& element_done);/half <= stretch \&\& !half;/@the next background's first edge op issues one cycle later; every op, its order, its data and its compare stay as they were, and the test is one cycle longer
misses_unmasked@hb_mbist.sv@s/assign miss = {buffer_miss, table_miss} \& {10{busy}};/assign miss = {buffer_miss, table_miss};/@the compare flags are registered only from test reads and are cleared by rst_n, so they are 0 whenever BUSY is low
tables_written_by_parity@hb_sequencer.sv@s/bc_tbl_all <= test_table_write | test_table_read;/bc_tbl_all <= test_table_read;/@
table_write_data_lost@hb_sequencer.sv@s/assign record_load = s1_valid | tbl_req | test_table_write | s1_test_read;/assign record_load = s1_valid | tbl_req | s1_test_read;/@
buffer_read_not_loaded@hb_sequencer.sv@s/assign record_load = s1_valid | tbl_req | test_table_write | s1_test_read;/assign record_load = s1_valid | tbl_req | test_table_write;/@
table_read_loads_record@hb_sequencer.sv@s/assign record_load = s1_valid | tbl_req | test_table_write | s1_test_read;/assign record_load = s1_valid | tbl_req | test_table_write | test_table_read | s1_test_read;/@a test read of a table takes no data from the broadcast register, and every test write loads it again, so only the lanes' toggling changes
buffer_read_address@hb_sequencer.sv@s/buf_addr <= test_read ? test_read_word : record;/buf_addr <= record;/@
buffer_blamed_wrongly@hb_sequencer.sv@s/s2_test_buffer <= s1_take\[1\];/s2_test_buffer <= s1_take[0];/@
buffer_group_dropped@hb_sequencer.sv@s/assign test_buffer_miss = {2{|s3_mismatch}}/assign test_buffer_miss = {2{|s3_mismatch[3:1]}}/@
odd_group_dropped@hb_lane.sv@s/assign test_miss = {|t2_odd_mismatch, |t2_even_mismatch};/assign test_miss = {|t2_odd_mismatch[2:0], |t2_even_mismatch};/@
even_group_dropped@hb_lane.sv@s/assign test_miss = {|t2_odd_mismatch, |t2_even_mismatch};/assign test_miss = {|t2_odd_mismatch, |t2_even_mismatch[3:1]};/@
compare_unmasked@hb_lane.sv@s/assign even_masked = even_data \& {64{t1_test_read}};/assign even_masked = even_data;/@the flags register only in test reads, so the mask keeps the compare still while rendering and changes no result
register_reads_compared@hb_lane.sv@s/g5_test_read <= table_read_here \& entry_table_all;/g5_test_read <= table_read_here;/@register reads of the tables are refused while BUSY is 1, and misses count only then
edge_pattern_swapped@hb_edge_in.sv@s/beat_data <= test_write ? {32{test_pattern}} : edge_tdata;/beat_data <= test_write ? {32{test_pattern[0], test_pattern[1]}} : edge_tdata;/@
edge_write_address@hb_edge_in.sv@s/record_count <= test_write ? {1'b0, test_word} : 9'd0;/record_count <= 9'd0;/@
endef
export MBIST_T_MUTANTS

MBIST_T_MUTANTS_DIR  := $(MBIST_DIR)/mutants
MBIST_T_MUTANTS_LIST ?= $(MBIST_T_MUTANTS_DIR)/list.txt

# $(1) is the folder, $(2) the list
define MBIST_T_MUTANTS_RUN
	failed=0; printf '%-26s %-16s %5s  %s\n' mutant file s verdict | tee $(1)/table.txt; \
	while IFS='@' read -r name file script reason; do \
	  copy=$(1)/$$name; rm -rf $$copy; mkdir -p $$copy; cp -r $(MBIST_SRC)/rtl $(MBIST_SRC)/tb $$copy/; \
	  sed -i "$$script" $$copy/rtl/$$file; \
	  if cmp -s $(MBIST_SRC)/rtl/$$file $$copy/rtl/$$file; then echo "$$name: the sed script changes nothing"; failed=1; continue; fi; \
	  ( $(call MBIST_T_BUILD,$$copy,$$copy) ) > /dev/null || { echo "$$name: the build failed (see $$copy/build.log)"; failed=1; continue; }; \
	  start=$$(date +%s.%N); \
	  $$copy/obj/halfbeak_tb $(MBIST_BENCH_RUN) > $$copy/run.log 2>&1 || true; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  assertion=$$(grep -o -m1 -E 'Assertion failed in [^ :]*' $$copy/run.log | sed 's/.*\.//' || true); \
	  if $(call lp_bench_passed,$$copy/run.log); then \
	    if [ -n "$$reason" ]; then verdict="equivalent, passes: $$reason"; else verdict="survived"; failed=1; fi; \
	  elif [ -n "$$reason" ]; then verdict="argued equivalent, but caught"; failed=1; \
	  elif [ -n "$$assertion" ]; then verdict="caught by $$assertion"; \
	  else verdict="caught: $$(grep -m1 -E 'BENCH FAIL|%Error' $$copy/run.log | sed -E 's/^BENCH FAIL at [0-9.]+ ns: //' | cut -c1-100)"; fi; \
	  printf '%-26s %-16s %5s  %s\n' "$$name" "$$file" "$$seconds" "$$verdict" | tee -a $(1)/table.txt; \
	done < $(2); test $$failed -eq 0
endef

mbist-mutants-check:
	$(call MBIST_T_MUTANTS_RUN,$(dir $(MBIST_T_MUTANTS_LIST)),$(MBIST_T_MUTANTS_LIST))

mbist-mutants: $(MBIST_SRC)/applied
	rm -rf $(MBIST_T_MUTANTS_DIR)
	mkdir -p $(MBIST_T_MUTANTS_DIR)
	printf '%s\n' "$$MBIST_T_MUTANTS" > $(MBIST_T_MUTANTS_DIR)/list.txt
	$(call MBIST_T_MUTANTS_RUN,$(MBIST_T_MUTANTS_DIR),$(MBIST_T_MUTANTS_DIR)/list.txt)

# The check must fail on a mutant that survives without a reason, here the unmasked misses with
# their reason taken away.
MBIST_T_MUTANTS_BAD := $(MBIST_DIR)/mutants_fails

mbist-mutants-fails: $(MBIST_SRC)/applied
	rm -rf $(MBIST_T_MUTANTS_BAD)
	mkdir -p $(MBIST_T_MUTANTS_BAD)
	printf '%s\n' "$$MBIST_T_MUTANTS" | grep '^misses_unmasked@' | cut -d'@' -f1-3 | sed 's/$$/@/' > $(MBIST_T_MUTANTS_BAD)/list.txt
	test $$(wc -l < $(MBIST_T_MUTANTS_BAD)/list.txt) -eq 1
	status=0; $(MAKE) --no-print-directory mbist-mutants-check MBIST_T_MUTANTS_LIST=$(MBIST_T_MUTANTS_BAD)/list.txt \
	  > $(MBIST_T_MUTANTS_BAD)/check.log 2>&1 || status=$$?; cat $(MBIST_T_MUTANTS_BAD)/check.log; test $$status -ne 0
	grep -q '^misses_unmasked .* survived$$' $(MBIST_T_MUTANTS_BAD)/check.log
