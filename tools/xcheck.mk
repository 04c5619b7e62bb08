# four-state check of the control outputs after reset
XCHECK_DIR := $(BUILD)/xcheck

.PHONY: xcheck
xcheck: rtl/files.f tb/xcheck_tb.sv $(if $(SOURCE),$(SOURCE).applied)
	@mkdir -p $(XCHECK_DIR)
	sed 's|^|$(SOURCE)|' rtl/files.f > $(XCHECK_DIR)/files.f
	timeout 900 poppy sim -f $(XCHECK_DIR)/files.f $(SOURCE)tb/xcheck_tb.sv --top xcheck_tb --seed 1 \
		> $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -v -i "warning" $(XCHECK_DIR)/xcheck.log | tail -1 | grep -qx "XCHECK PASS" \
		|| { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@echo "xcheck pass"

# the same check on the final netlist, with the cells modelled from the slow corner's Liberty
XCHECK_NETLIST ?= $(BUILD)/6_final.v
XCHECK_NETLIST_DIR := $(BUILD)/xcheck_netlist
XCHECK_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
XCHECK_LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(XCHECK_LIBERTY_DIR)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
XCHECK_MACROS = $(addprefix $(SOURCE),$(filter rtl/macros/%,$(shell cat rtl/files.f)))

# Liberty gives the clock gates no function, so their models come from tests/scan/clock_gate_cells.v.
$(XCHECK_NETLIST_DIR)/cells.v: $(XCHECK_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "read_liberty -ignore_miss_func $^; write_verilog -noattr $@.new"
	mv $@.new $@

# The netlist is not a prerequisite, because its rule would build the layout again. A missing netlist, or one
# older than the final layout, fails.
.PHONY: xcheck-netlist
xcheck-netlist: $(XCHECK_NETLIST_DIR)/cells.v tests/scan/clock_gate_cells.v rtl/files.f tb/xcheck_tb.sv \
		$(if $(SOURCE),$(SOURCE).applied)
	@test -s $(XCHECK_NETLIST) || { echo "xcheck-netlist: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@test ! $(BUILD)/6_final.odb -nt $(XCHECK_NETLIST) \
		|| { echo "xcheck-netlist: $(XCHECK_NETLIST) is older than $(BUILD)/6_final.odb"; exit 1; }
	timeout 900 poppy sim --timescale 1ns/1ps -nospecify $(XCHECK_NETLIST_DIR)/cells.v tests/scan/clock_gate_cells.v \
		$(XCHECK_MACROS) $(XCHECK_NETLIST) $(SOURCE)tb/xcheck_tb.sv --top xcheck_tb --seed 1 \
		> $(XCHECK_NETLIST_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_NETLIST_DIR)/xcheck.log; exit 1; }
	@grep -v -i "warning" $(XCHECK_NETLIST_DIR)/xcheck.log | tail -1 | grep -qx "XCHECK PASS" \
		|| { tail -20 $(XCHECK_NETLIST_DIR)/xcheck.log; exit 1; }
	@echo "xcheck-netlist pass: $(XCHECK_NETLIST)"
