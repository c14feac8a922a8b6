# FOUR-STATE RESET CHECK
# The RTL runs from X in the four-state simulator; after reset no stream or ring
# control output may be unknown. The self-test drops the reset of ext_valid in a
# copy of the RTL and must fail.

SIM_TOOL     ?= poppy
XCHECK_DIR   := $(BUILD)/xcheck
XCHECK_FILES  = $(wildcard rtl/common/*.sv) $(wildcard rtl/feeder/*.sv) $(wildcard rtl/engine/*.sv) \
                $(wildcard rtl/top/*.sv) $(wildcard models/*.sv) tb/xcheck_tb.sv

.PHONY: xcheck xcheck-selftest

xcheck:
	@mkdir -p $(XCHECK_DIR)/run
	@cd $(XCHECK_DIR)/run && $(SIM_TOOL) sim $(addprefix $(CURDIR)/,$(XCHECK_FILES)) --top xcheck_tb \
	  > ../xcheck.log 2>&1; status=$$?; tail -1 ../xcheck.log; \
	  test $$status -eq 0 && grep -qx "XCHECK PASS" ../xcheck.log

xcheck-selftest:
	@rm -rf $(XCHECK_DIR)/selftest && mkdir -p $(XCHECK_DIR)/selftest/rtl
	@sed 's/ext_valid <= 1.b0;/ext_valid <= ext_valid;/' rtl/top/ext_merge.sv > $(XCHECK_DIR)/selftest/rtl/ext_merge.sv
	@cmp -s rtl/top/ext_merge.sv $(XCHECK_DIR)/selftest/rtl/ext_merge.sv && { echo "xcheck self-test: the fault was not planted"; exit 1; } || true
	@cd $(XCHECK_DIR)/selftest && $(SIM_TOOL) sim \
	  $(addprefix $(CURDIR)/,$(filter-out rtl/top/ext_merge.sv,$(XCHECK_FILES))) $(CURDIR)/$(XCHECK_DIR)/selftest/rtl/ext_merge.sv \
	  --top xcheck_tb > xcheck.log 2>&1; \
	  if grep -qx "XCHECK FAIL" xcheck.log; then echo "xcheck self-test: fault caught"; else tail -3 xcheck.log; echo "xcheck self-test: fault not caught"; exit 1; fi
