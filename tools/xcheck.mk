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
