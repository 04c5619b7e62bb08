# equivalence of the final netlist with the RTL
EQCHECK_NETLIST ?= $(BUILD)/6_final.v
EQCHECK_WALL ?= 1200
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck
EQCHECK_WRAPPERS := ibc_clock_gate ibc_reset_sync
# RTL whose synthesis stages guide the proof: a metal-only ECO's netlist keeps its base's synthesis
EQCHECK_HINT_RTL ?= $(RTL_FILES)
# A netlist in place of the RTL as the reference (a metal-only ECO's new netlist), proved without stage hints, and
# the alias table that names spare flops after their registers, as the Makefile sets them
EQCHECK_REFERENCE_NETLIST ?= $(EQUIVALENCE_REFERENCE_NETLIST)
EQCHECK_NAMES ?= $(EQUIVALENCE_NAMES)

EQCHECK_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBRARIES = $(foreach vt,LVT SLVT,$(addprefix $(EQCHECK_LIBRARY_DIR)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
	$(EQCHECK_LIBRARY_DIR)/fakeram_256x128.lib $(EQCHECK_LIBRARY_DIR)/fakeregfile_64x64.lib
EQCHECK_LIBRARY_FLAGS = $(addprefix --lib ,$(EQCHECK_LIBRARIES))
EQCHECK_COMMA := ,
EQCHECK_JOB_EDITS = -e "s|@LIBRARIES@|$(subst ' ','$(EQCHECK_COMMA) ',$(patsubst %,'%',$(EQCHECK_LIBRARIES)))|" \
	-e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL)|"

# netlist of the final layout
$(BUILD)/6_final.v: $(BUILD)/6_final.odb flow/netlist.tcl
	$(LAYOUT_RUN) -log $(BUILD)/netlist.log flow/netlist.tcl > /dev/null

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the resolved
# build folder with its inputs one level below.
.PHONY: equivalence
equivalence: $(EQCHECK_NETLIST) $(EQCHECK_REFERENCE_NETLIST) $(RTL_FILES) $(addprefix rtl/,$(addsuffix .v,$(EQCHECK_WRAPPERS))) \
		tools/eqcheck.yaml tools/eqcheck_wrapper.yaml tools/eqcheck_stages.tcl tools/synth.tcl
	@test -d "$(realpath $(BUILD))" || { echo "eqcheck: no build folder $(BUILD)"; exit 1; }
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/inputs/stages $(EQCHECK_DIR)/synth
	date +%s > $(EQCHECK_DIR)/start

# reference and netlist of the whole design, without the scan outputs that the RTL ties to 0, with the tree
# stage's clock gate copies merged into their originals, which the checker cannot pair, and with a metal-only ECO's
# spare flops named after their registers (EQCHECK_NAMES, the connect stage's alias table)
	$(if $(EQCHECK_REFERENCE_NETLIST),$(if $(EQCHECK_NAMES),python3 eco/register_names.py $(EQCHECK_NAMES) \
		$(EQCHECK_REFERENCE_NETLIST) $(EQCHECK_DIR)/reference_named.v,cp $(EQCHECK_REFERENCE_NETLIST) $(EQCHECK_DIR)/reference_named.v))
	gatesyn ref --top $(TOP) $(if $(EQCHECK_REFERENCE_NETLIST),,-G LANES=$(LANES) --ignore-assertions) $(EQCHECK_LIBRARY_FLAGS) \
		--blackbox fakeram_256x128 --blackbox fakeregfile_64x64 --remove-port scan_out \
		--findings $(EQCHECK_DIR)/inputs/$(TOP).findings.txt -o $(EQCHECK_DIR)/inputs/$(TOP).reference.v \
		$(if $(EQCHECK_REFERENCE_NETLIST),$(EQCHECK_DIR)/reference_named.v,$(RTL_FILES)) > $(EQCHECK_DIR)/reference.log 2>&1 \
		|| { tail -20 $(EQCHECK_DIR)/reference.log; exit 1; }
	python3 flow/merge_gate_copies.py $(EQCHECK_NETLIST) $(EQCHECK_DIR)/merged.v
	$(if $(EQCHECK_NAMES),python3 eco/register_names.py $(EQCHECK_NAMES) $(EQCHECK_DIR)/merged.v $(EQCHECK_DIR)/merged.v)
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' $(EQCHECK_DIR)/merged.v \
		> $(EQCHECK_DIR)/inputs/$(TOP).netlist.v
	@grep -q '^ wire \[15:0\] scan_out;$$' $(EQCHECK_DIR)/inputs/$(TOP).netlist.v \
		|| { echo "eqcheck: no scan_out port in $(EQCHECK_NETLIST)"; exit 1; }

# inner stages of synthesis, which guide a proof against the RTL
	if [ -z "$(EQCHECK_REFERENCE_NETLIST)" ]; then \
		BUILD_DIR=$(EQCHECK_DIR) STAGES_DIR=$(EQCHECK_DIR)/inputs/stages SDC_MODE=flow TOP=$(TOP) LANES=$(LANES) \
		THREADS=$(THREADS) RTL_FILES="$(EQCHECK_HINT_RTL)" gatesyn tools/eqcheck_stages.tcl \
		> $(EQCHECK_DIR)/stages.log 2>&1 || { tail -20 $(EQCHECK_DIR)/stages.log; exit 1; }; fi

# Synthesis reads the clock gate and reset synchronizer from flow/, so the RTL's own are proved equal to
# those apart.
	for wrapper in $(EQCHECK_WRAPPERS); do \
		gatesyn ref --top $$wrapper -o $(EQCHECK_DIR)/inputs/$$wrapper.reference.v rtl/$$wrapper.v \
			>> $(EQCHECK_DIR)/reference.log 2>&1 || { tail -20 $(EQCHECK_DIR)/reference.log; exit 1; }; \
		gatesyn --top $$wrapper $(EQCHECK_LIBRARY_FLAGS) --same-polarity --threads $(THREADS) \
			-o $(EQCHECK_DIR)/inputs/$$wrapper.netlist.v flow/$$wrapper.v \
			>> $(EQCHECK_DIR)/stages.log 2>&1 || { tail -20 $(EQCHECK_DIR)/stages.log; exit 1; }; \
		sed $(EQCHECK_JOB_EDITS) -e "s|@NAME@|$$wrapper|g" tools/eqcheck_wrapper.yaml > $(EQCHECK_DIR)/$$wrapper.yaml; \
	done
	sed $(EQCHECK_JOB_EDITS) -e "s|@NAME@|$(TOP)|g" $(if $(EQCHECK_REFERENCE_NETLIST),-e '/^hints:/d') tools/eqcheck.yaml \
		> $(EQCHECK_DIR)/$(TOP).yaml

# Only exit 0 with an equivalent verdict passes. Exit 2 is no answer and fails like a difference.
	@cd $(EQCHECK_DIR) && for job in $(EQCHECK_WRAPPERS) $(TOP); do \
		eqcheck --config $$job.yaml > $$job.out 2>&1; \
		status=$$?; \
		verdict=$$(grep -h -o "Verdict: .*" $$job.out | tail -1); \
		echo "eqcheck $$job: $${verdict:-no verdict}"; \
		if [ $$status -ne 0 ] || [[ "$$verdict" != "Verdict: EQUIVALENT (exit 0)"* ]]; then \
			grep -h "diagnosis:" $$job.out | head -12; \
			echo "eqcheck: $$job fails with exit $$status, see $(EQCHECK_DIR)/$$job.out"; \
			exit 1; \
		fi; \
	done
	@echo "eqcheck: pass in $$(( $$(date +%s) - $$(cat $(EQCHECK_DIR)/start) )) s"
