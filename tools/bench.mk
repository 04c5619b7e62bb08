# every testbench run of design.json in the simulator, with the RTL assertions on, from random start states;
# BENCH_RUNS keeps the runs of those test names alone
BENCH_DIR := $(BUILD)/bench_assert
BENCH_SEEDS ?= 1 2 3
BENCH_RUNS ?=

.PHONY: bench-assert
bench-assert: $(DESIGN_JSON) $(if $(SOURCE),$(SOURCE).applied)
	@rm -rf $(BENCH_DIR)
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
		> $(BENCH_DIR)/files.f
	@python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); keep = sys.argv[1:]; \
		runs = [p for p in d["bench"]["plusargs"] if not keep or p.split()[0] in ["+test=" + k for k in keep]]; \
		print("\n".join(runs)) if runs else None' \
		$(BENCH_RUNS) > $(BENCH_DIR)/runs.txt
	@test -s $(BENCH_DIR)/runs.txt || { echo "bench-assert: no run of $(DESIGN_JSON) is named $(BENCH_RUNS)"; exit 1; }
	@period=$$(python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])'); \
	status=0; \
	while read -r plusargs; do \
		for seed in $(BENCH_SEEDS); do \
			name=$$(echo "$${plusargs%% *}" | tr -d "+" | tr " =" ",-")_seed$$seed; \
			timeout 300 poppy sim -f $(BENCH_DIR)/files.f rtl/macros/fakeram_256x128.v rtl/macros/fakeregfile_64x64.v \
				--top $(TOP)_tb --seed $$seed --two-state=random:$$seed --two-state-module $(TOP) \
				--cache $(BENCH_DIR)/cache $$plusargs +period_ns=$$period > $(BENCH_DIR)/$$name.log 2>&1 \
				&& tail -n 1 $(BENCH_DIR)/$$name.log | grep -qx "BENCH PASS" \
				&& echo "bench-assert $$name pass" \
				|| { echo "bench-assert $$name FAIL"; grep -m 3 -E "ERROR|FAIL" $(BENCH_DIR)/$$name.log; status=1; }; \
		done; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status
