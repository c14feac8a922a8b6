# FLAT TIMING AND TARGETS
PYTHON       ?= python3
FLAT_PLACED  ?= 0
FLAT_DIR     ?= $(BUILD)/flat
FLAT_THREADS ?= 4

FLAT_TOP     := detector
FLAT_LEVELS  := detector feeder engine
FLAT_MODES   := func shift
FLAT_CORNERS := slow fast
FLAT_FEEDER  := u_feeder
# Each engine instance and the prefix of its spine bank at the top.
FLAT_ENGINES := $(foreach engine,0 1 2 3,g_engine[$(engine)].u_engine g_engine[$(engine)].u_bank.)

# sign-off's names for the corners of its parasitics
flat_signoff_corner_slow := SS
flat_signoff_corner_fast := FF

# INPUTS
# The routed layouts by default. FLAT_PLACED=1 takes the placed ones, with wires estimated from
# the placement and ideal clocks, and the reports say so. A level's files can also be named
# alone (FLAT_NETLIST_engine, FLAT_DEF_engine, FLAT_SPEF_engine_slow).
# A revision of a level is named by FLAT_BUILD_LEVEL, the folder of its build and of its
# sign-off run (FLAT_BUILD_detector=detector_eco), and its constraints by FLAT_SDC_MODE.
flat_build   = $(or $(FLAT_BUILD_$(1)),$(1))
flat_sdc     = $(or $(FLAT_SDC_$(1)),constraints/$(FLAT_TOP)_$(1).sdc)
ifeq ($(FLAT_PLACED),1)
flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(BUILD)/$(call flat_build,$(1))/place/placed.v)
flat_def     = $(or $(FLAT_DEF_$(1)),$(BUILD)/$(call flat_build,$(1))/place/placed.def)
flat_spef    = $(or $(FLAT_SPEF_$(1)_$(2)),$(FLAT_DIR)/parasitics/$(1).spef)
flat_wires   = placement
FLAT_CLOCKS  ?= ideal
else
flat_netlist = $(or $(FLAT_NETLIST_$(1)),$(BUILD)/$(call flat_build,$(1))/route/final.v)
flat_def     = $(or $(FLAT_DEF_$(1)),$(BUILD)/$(call flat_build,$(1))/route/final.def)
flat_spef    = $(or $(FLAT_SPEF_$(1)_$(2)),$(wildcard $(BUILD)/signoff/$(call flat_build,$(1))/parasitics/$(flat_signoff_corner_$(2)).spef),$(BUILD)/$(call flat_build,$(1))/route/final.spef)
flat_wires   = extracted
FLAT_CLOCKS  ?= propagated
endif

flat_spefs   = - $(call flat_spef,detector,$(1)) $(FLAT_FEEDER) $(call flat_spef,feeder,$(1)) \
               $(foreach engine,$(filter %.u_engine,$(FLAT_ENGINES)),$(engine) $(call flat_spef,engine,$(1)))
FLAT_WIRES   = $(foreach level,$(FLAT_LEVELS),$(level):$(if $(FLAT_SPEF_$(level)_slow),given,$(flat_wires)))
FLAT_BLOCK_LEFS := $(BUILD)/feeder/views/feeder.lef $(BUILD)/engine/views/engine.lef

.PHONY: flat-timing flat-timing-selftest targets targets-selftest

# ESTIMATED PARASITICS
# Only with FLAT_PLACED=1: one SPEF a level from its placed DEF, for both corners, since the
# kit has one set of wire values.
$(FLAT_DIR)/parasitics/%.spef: FORCE
	@mkdir -p $(@D)
	@test -f $(call flat_def,$*) || { echo "missing layout: $(call flat_def,$*)"; exit 1; }
	@DEF=$(call flat_def,$*) SPEF=$@ BLOCK_LEFS="$(if $(filter $(FLAT_TOP),$*),$(FLAT_BLOCK_LEFS))" \
	  $(PNR_TOOL) -threads $(FLAT_THREADS) -exit tools/flat/estimate.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

# One session for each mode and corner; $(1) mode, $(2) corner, $(3) SDC, $(4) report, $(5) other SPEFs.
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORT=$(4) \
  FLAT_WIRES="$(FLAT_WIRES)" FLAT_CLOCKS=$(FLAT_CLOCKS) CORNER_LIBS="$($(2)_LIBS)" \
  FLAT_TOP=$(FLAT_TOP) FLAT_FEEDER=$(FLAT_FEEDER) FLAT_ENGINES="$(FLAT_ENGINES)" \
  FLAT_NETLISTS="$(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level)))" FLAT_SPEFS="$(or $(5),$(call flat_spefs,$(2)))" \
  THREADS=$(FLAT_THREADS) $(PNR_TOOL) -exit tools/flat/flat_timing.tcl > $(4:.rpt=.log) 2>&1

flat_inputs = $(foreach level,$(FLAT_LEVELS),$(call flat_netlist,$(level)) \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(level),$(corner))))
flat_estimates = $(if $(filter 1,$(FLAT_PLACED)),$(foreach level,$(FLAT_LEVELS),$(FLAT_DIR)/parasitics/$(level).spef))

flat-timing: $(flat_estimates)
	@mkdir -p $(FLAT_DIR)
	@status=0; for file in $(sort $(flat_inputs) $(foreach mode,$(FLAT_MODES),$(call flat_sdc,$(mode)))); do test -f $$file || { echo "missing input: $$file"; status=1; }; done; \
	test $$status -eq 0 || exit 1; \
	echo "flat timing of $(FLAT_TOP)$(if $(FLAT_BUILD_$(FLAT_TOP)), revision $(FLAT_BUILD_$(FLAT_TOP))) with $(FLAT_CLOCKS) clocks, wires by level $(FLAT_WIRES)$(if $(filter 1,$(FLAT_PLACED)), (placed layouts by FLAT_PLACED=1))"; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  rm -f $(FLAT_DIR)/$(mode)_$(corner).rpt; \
	  $(call flat_run,$(mode),$(corner),$(call flat_sdc,$(mode)),$(FLAT_DIR)/$(mode)_$(corner).rpt) || status=1; \
	  if test -f $(FLAT_DIR)/$(mode)_$(corner).rpt; then \
	    grep -h "^unannotated\|^spef\|^worst\|^hop\|^latency\|^problem\|^verdict" $(FLAT_DIR)/$(mode)_$(corner).rpt | sed 's/^/$(mode) $(corner): /'; \
	    grep -qx "verdict PASS" $(FLAT_DIR)/$(mode)_$(corner).rpt || status=1; \
	  else tail -5 $(FLAT_DIR)/$(mode)_$(corner).log; status=1; fi;)) \
	if [ $$status -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi; exit $$status

# The planted constraint bounds the spine banks' inputs far below the hop's delay, so the
# hop from the feeder to every bank must fail at SS, and fewer of them without it.
flat-timing-selftest: $(flat_estimates)
	@mkdir -p $(FLAT_DIR)/selftest
	@{ cat constraints/$(FLAT_TOP)_func.sdc; \
	  echo 'set_max_delay 100 -to [get_pins {g_engine*.u_bank.out_*/D}]'; } > $(FLAT_DIR)/selftest/planted.sdc
	@$(call flat_run,func,slow,$(FLAT_DIR)/selftest/planted.sdc,$(FLAT_DIR)/selftest/planted.rpt) \
	  && { echo "flat timing self-test: the planted constraint passed"; exit 1; } || true
	@$(call flat_run,func,slow,constraints/$(FLAT_TOP)_func.sdc,$(FLAT_DIR)/selftest/clean.rpt) || true
	@planted=$$(grep -c "^problem spine hop feeder->bank .* setup slack -" $(FLAT_DIR)/selftest/planted.rpt); \
	clean=$$(grep -c "^problem spine hop feeder->bank .* setup slack -" $(FLAT_DIR)/selftest/clean.rpt); \
	grep "^problem spine hop feeder->bank" $(FLAT_DIR)/selftest/planted.rpt; \
	echo "hops from the feeder failing setup: $$planted planted, $$clean without"; \
	test $$planted -eq $(words $(filter %.u_engine,$(FLAT_ENGINES))) -a $$clean -lt $$planted \
	  || { echo "flat timing self-test: the planted hop failure was not caught"; exit 1; }
	@$(call flat_run,func,slow,constraints/$(FLAT_TOP)_func.sdc,$(FLAT_DIR)/selftest/no_spef.rpt,\
	  $(subst $(call flat_spef,engine,slow),$(FLAT_DIR)/selftest/absent.spef,$(call flat_spefs,slow))) \
	  && { echo "flat timing self-test: a missing engine SPEF passed"; exit 1; } || true
	@tail -n 2 $(FLAT_DIR)/selftest/no_spef.log
	@awk 'done == 0 && (map && /^\*[0-9]+ / || /^\*D_NET /) { $$2 = $$2 "_stale"; done = 1 } \
	  /^\*NAME_MAP/ { map = 1 } { print }' $(call flat_spef,engine,slow) > $(FLAT_DIR)/selftest/stale.spef
	@cmp -s $(FLAT_DIR)/selftest/stale.spef $(call flat_spef,engine,slow) \
	  && { echo "flat timing self-test: the stale SPEF was not changed"; exit 1; } || true
	@$(call flat_run,func,slow,constraints/$(FLAT_TOP)_func.sdc,$(FLAT_DIR)/selftest/stale.rpt,\
	  $(subst $(call flat_spef,engine,slow),$(FLAT_DIR)/selftest/stale.spef,$(call flat_spefs,slow))) \
	  && { echo "flat timing self-test: a SPEF of another netlist passed"; exit 1; } || true
	@grep "^problem .*SPEF warnings name" $(FLAT_DIR)/selftest/stale.rpt \
	  || { echo "flat timing self-test: a SPEF of another netlist was not caught"; exit 1; }
	@echo "flat timing self-test: the planted hop failure, the missing SPEF and the SPEF of another netlist were caught"

# TARGETS
targets_run = $(PYTHON) scripts/check_targets.py --top $(FLAT_TOP) --settings flow/settings \
  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(FLAT_BLOCK_LEFS) --max-slvt $(MAX_SLVT_SHARE) \
  $(if $(filter 1,$(FLAT_PLACED)),--placed)

targets_levels = $(foreach level,$(FLAT_LEVELS),--def $(level)=$(call flat_def,$(level)) --netlist $(level)=$(call flat_netlist,$(level)))
targets_clocks = $(foreach corner,$(FLAT_CORNERS),--clock-report $(1)/func_$(corner).rpt)

targets:
	@$(targets_run) $(targets_levels) $(call targets_clocks,$(FLAT_DIR))

# Each case plants one fault in a copy of the inputs. It counts as caught where its own check
# passes without the fault and fails with it. The clock cases take two reports written here,
# one with the engine on time and one with it 300 ps late.
TARGETS_CASES := $(FLAT_DIR)/targets_selftest
targets-selftest:
	@rm -rf $(TARGETS_CASES) && mkdir -p $(TARGETS_CASES)/on_time $(TARGETS_CASES)/late
	@awk '$$2 == "g_engine\\[1\\].u_engine" && $$5 ~ /PLACED|FIXED/ { $$7 += 2000 } { print }' \
	  $(call flat_def,$(FLAT_TOP)) > $(TARGETS_CASES)/channel.def
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(call flat_netlist,engine) > $(TARGETS_CASES)/slvt.v
	@awk '/^DIEAREA/ { $$7 = int($$7 * 1.1); $$8 = int($$8 * 1.1) } { print }' \
	  $(call flat_def,feeder) > $(TARGETS_CASES)/utilization.def
	@for pair in channel.def:$(call flat_def,$(FLAT_TOP)) slvt.v:$(call flat_netlist,engine) utilization.def:$(call flat_def,feeder); do \
	  cmp -s $(TARGETS_CASES)/$${pair%%:*} $${pair#*:} && { echo "targets self-test: $${pair%%:*} was not changed"; exit 1; }; done; true
	@for corner in $(FLAT_CORNERS); do for case in on_time:520 late:800; do \
	  { echo "mode func"; echo "corner $$corner"; echo "clocks propagated"; \
	    echo "latency top min 480.00 mean 500.00 max 520.00"; echo "latency feeder min 490.00 mean 510.00 max 530.00"; \
	    echo "latency g_engine_0_u_engine min $$(( $${case#*:} - 20 )).00 mean $${case#*:}.00 max $$(( $${case#*:} + 20 )).00"; \
	    echo "latency bank:g_engine_0_u_engine min 500.00 mean 510.00 max 520.00"; } > $(TARGETS_CASES)/$${case%%:*}/func_$$corner.rpt; \
	done; done
	@status=0; \
	for case in "channels|--def $(FLAT_TOP)=$(TARGETS_CASES)/channel.def" \
	            "SLVT engine|--netlist engine=$(TARGETS_CASES)/slvt.v" \
	            "utilization feeder|--def feeder=$(TARGETS_CASES)/utilization.def" \
	            "clocks|late" \
	            "missing input|--netlist engine=$(TARGETS_CASES)/absent.v"; do \
	  check=$${case%%|*}; plant=$${case#*|}; log=$(TARGETS_CASES)/$$(echo $$check | tr ' ' _); \
	  if [ "$$plant" = late ]; then \
	    $(targets_run) $(targets_levels) $(call targets_clocks,$(TARGETS_CASES)/on_time) > $$log.base 2>&1; \
	    $(targets_run) $(targets_levels) $(call targets_clocks,$(TARGETS_CASES)/late) > $$log.log 2>&1; \
	  else \
	    $(targets_run) $(targets_levels) $(call targets_clocks,$(FLAT_DIR)) > $$log.base 2>&1; \
	    args=$$(echo " $(targets_levels) " | sed "s| $${plant%%=*}=[^ ]*| $$plant|"); \
	    $(targets_run) $$args $(call targets_clocks,$(FLAT_DIR)) > $$log.log 2>&1; \
	  fi; rc=$$?; \
	  if grep -q "^FAIL $$check" $$log.base; then \
	    echo "targets self-test: $$check not shown, it fails without the fault"; status=1; \
	  elif [ $$rc -ne 0 ] && grep -q "^FAIL $$check" $$log.log; then \
	    echo "targets self-test: $$check caught: $$(grep -m1 "^FAIL $$check" $$log.log)"; \
	    grep "  FAIL$$" $$log.log | head -2; \
	  else echo "targets self-test: $$check not caught"; status=1; fi; \
	done; exit $$status
