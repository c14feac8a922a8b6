PYTHON      ?= python3
BUILD       ?= build
VERIFY_DIR  ?= $(BUILD)
EQUIV_WALL_S  := 1800
EQUIV_THREADS := 4

# The last netlist of each level's flow and the layout target that writes it.
final_netlist = $(or $(FINAL_NETLIST_$(1)),$(BUILD)/$(1)/route/final.v)
final_layout  = $(or $(FINAL_LAYOUT_$(1)),$(BUILD)/$(1)/route/final.def)

# The top runs on two unrelated clocks.
EQUIV_CLOCKS_detector := clk ring_clk
equiv_clocks = $(or $(EQUIV_CLOCKS_$(1)),clk)

# The FEC revision has the base's synthesis and scan chains.
EQUIV_CLOCKS_detector_eco := clk ring_clk
EQUIV_STAGES_detector_eco := $(BUILD)/detector/synth/stages
SCAN_REPORT_detector_eco  := $(BUILD)/detector/place/scan.rpt
equiv_stages = $(or $(EQUIV_STAGES_$(1)),$(BUILD)/$(1)/synth/stages)
scan_report  = $(or $(SCAN_REPORT_$(1)),$(BUILD)/$(1)/place/scan.rpt)

# SIMULATION MODELS
CELL_MODELS  = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
MACRO_MODELS = $(filter-out models/ICG%,$(wildcard models/*.sv))

.PHONY: $(foreach level,$(LEVELS) detector_eco,equiv-$(level) equiv-$(level)-selftest flush-$(level) flush-$(level)-selftest)

define verify_rules
# EQUIVALENCE
equiv_$(1)_run = $(PYTHON) tools/equiv/run_equiv.py --top $$($(1)_TOP) --rtl $$($(1)_RTL) \
  --lib $$(SLOW_LIBS) $$(MACRO_LIBS) $$(if $$($(1)_BOXES),--blackbox $$($(1)_BOXES)) \
  --netlist $(call final_netlist,$(1)) --stages $(call equiv_stages,$(1)) \
  --clock $(call equiv_clocks,$(1)) --hold scan_en=0 --scan-outputs scan_out \
  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)

equiv-$(1): $(call final_layout,$(1))
	$$(equiv_$(1)_run) --work $(VERIFY_DIR)/$(1)/equiv

equiv-$(1)-selftest: $(call final_layout,$(1))
	$$(equiv_$(1)_run) --work $(VERIFY_DIR)/$(1)/equiv_selftest --self-test \
	  --lef $$(CELL_LEFS) $$(MACRO_LEFS) $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block).lef)

# SCAN FLUSH
# Partitions run from their own routed netlists, so that the top's chains through them are shifted too.
flush_$(1)_run = tools/flush/run_flush.sh --work $(VERIFY_DIR)/$(1)/$$(1) \
  --top $$($(1)_TOP) --netlist $(call final_netlist,$(1)) --scan-report $(call scan_report,$(1)) \
  --clocks $(call equiv_clocks,$(1)) --high scan_en test_mode \
  --lef $$(CELL_LEFS) $$(MACRO_LEFS) $$(foreach block,$$($(1)_BLOCKS),$(BUILD)/$$(block)/views/$$(block).lef) \
  --cell-models $$(CELL_MODELS) --macro-models $$(MACRO_MODELS) \
  $$(foreach block,$$($(1)_BLOCKS),--block $$(block) $$(call final_netlist,$$(block)) $(BUILD)/$$(block)/place/scan.rpt)

flush-$(1): $(call final_layout,$(1))
	$$(call flush_$(1)_run,flush)

flush-$(1)-selftest: $(call final_layout,$(1))
	$$(call flush_$(1)_run,flush_selftest) --expect-break --cut-chain 0
endef

$(foreach level,$(LEVELS) detector_eco,$(eval $(call verify_rules,$(level))))
