# Own scripts for the targets that sign-off does not measure: clock trees, hold-buffer area, utilization, the
# top's channels and flat timing across both levels.
TARGETS_DIR := build/targets
TARGETS_THREADS := 3
TARGETS_RX_DB ?= $(RX)/final.odb
TARGETS_TOP_DB ?= $(TOP)/final.odb
FLAT_LEVEL ?= drx_top
TARGETS_RUN := scripts/targets/run.sh
TARGETS_OPENROAD := THREADS=$(TARGETS_THREADS) openroad -no_init -exit
TARGETS_STA := THREADS=$(TARGETS_THREADS) sta -no_init -exit
RX_CLOCKS := clk_core clk_h clk_q
TOP_CLOCKS := clk_core clk_h clk_q clk_link clk_ahb

.PHONY: targets electrical electrical-faults antenna-strict antenna-faults correlation correlation-faults correlation-session-faults flat-timing clock-pairs targets-faults known-risks known-risks-faults integration-tables abstract-vs-flat \
  top-flat-groups

# EXTRACTION
# One nominal extraction of a routed level, without the kit's via resistances, for the fault runs below. The
# targets themselves read the flow's sign-off extraction (SIGN-OFF EXTRACTION). The databases are other rules'
# outputs and are not made from here: a missing one fails.
level_db = $(if $(filter drx_rx,$(1)),$(RX),$(TOP))/final.odb

$(TARGETS_DIR)/%/final.spef: FORCE
	@mkdir -p $(@D)
	@test -f $(call level_db,$*) || (echo "FAIL cannot read $(call level_db,$*)"; false)
	@if [ ! -f $@ ] || [ $(call level_db,$*) -nt $@ ] || [ scripts/targets/extract.tcl -nt $@ ]; then \
	  echo "extracting $(call level_db,$*)"; \
	  DATABASE=$(call level_db,$*) SPEF_OUT=$@ $(TARGETS_OPENROAD) -log $(@D)/extract.log scripts/targets/extract.tcl \
	    > /dev/null || (rm -f $@; false); fi

# SIGN-OFF EXTRACTION
# The targets are timed on the routed levels with the extraction that sign-off uses, which the flow's final stage
# writes (flow/lib/extract.tcl): the kit's rules and via resistances, capacitance 1.12 times nominal at slow, 0.88
# at fast and nominal at typical. The one nominal extraction above, without the via resistances, read top_route_16's
# insertion at slow 0.02 to 0.15 ns below it (clk_h 5.566 against 5.715 ns). A missing file fails the script.
# $(1) a routed database (final.odb), $(2) the corner; a placed database is read with estimates.
corner_spef = $(if $(filter %/final.odb,$(1)),$(dir $(1))final$(if $(filter typ,$(2)),,_$(2)).spef)
level_spef = $(call corner_spef,$(call level_db,$(1)),$(2))

# LEVELS
# Every script runs on both levels, and each failure, a missing database included, is listed at the end.
targets:
	@rm -f $(TARGETS_DIR)/failed
	@$(TARGETS_RUN) $(TARGETS_DIR)/drx_rx_clocks.log pass env DATABASE=$(TARGETS_RX_DB) \
	  SPEF=$(call corner_spef,$(TARGETS_RX_DB),slow) SDC=constraints/drx_rx_func.sdc LEVEL=drx_rx CLOCKS="$(RX_CLOCKS)" \
	  $(TARGETS_OPENROAD) scripts/targets/clocks.tcl
	@$(TARGETS_RUN) $(TARGETS_DIR)/drx_rx_area.log pass env DATABASE=$(TARGETS_RX_DB) LEVEL=drx_rx \
	  $(TARGETS_OPENROAD) scripts/targets/area.tcl
	@$(TARGETS_RUN) $(TARGETS_DIR)/drx_top_clocks.log pass env DATABASE=$(TARGETS_TOP_DB) \
	  SPEF=$(call corner_spef,$(TARGETS_TOP_DB),slow) SDC=constraints/drx_top_func.sdc LEVEL=drx_top CLOCKS="$(TOP_CLOCKS)" \
	  BLOCK_LIBS=$(RX)/drx_rx_final_slow.lib $(TARGETS_OPENROAD) scripts/targets/clocks.tcl
	@$(TARGETS_RUN) $(TARGETS_DIR)/drx_top_area.log pass env DATABASE=$(TARGETS_TOP_DB) LEVEL=drx_top \
	  $(TARGETS_OPENROAD) scripts/targets/area.tcl
	@$(TARGETS_RUN) $(TARGETS_DIR)/drx_top_channels.log pass env DATABASE=$(TARGETS_TOP_DB) \
	  $(TARGETS_OPENROAD) scripts/targets/channels.tcl
	@$(MAKE) --no-print-directory flat-timing || echo "flat-timing failed" >> $(TARGETS_DIR)/failed
	@$(MAKE) --no-print-directory electrical || echo "electrical failed" >> $(TARGETS_DIR)/failed
	@if [ -s $(TARGETS_DIR)/failed ]; then echo "TARGETS FAILED:"; cat $(TARGETS_DIR)/failed; false; \
	  else echo "TARGETS PASSED"; fi

# FLAT TIMING
# One sta session for each mode and corner, on the final netlists and SPEFs of both levels (FLAT_LEVEL=drx_rx
# times the partition alone).
FLAT_DIR := $(TARGETS_DIR)/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
# $(1) the corner
TOP_FLAT_ENV = DESIGN=drx_top NETLIST=$(TOP)/final.v SPEF=$(call level_spef,drx_top,$(1)) \
  BLOCKS="$(foreach k,0 1 2 3,u_rx$(k) $(RX)/final.v $(call level_spef,drx_rx,$(1)))"
ifeq ($(FLAT_LEVEL),drx_top)
FLAT_ENV = $(TOP_FLAT_ENV)
FLAT_CLOCKS_func := $(TOP_CLOCKS)
else
FLAT_ENV = DESIGN=drx_rx NETLIST=$(RX)/final.v SPEF=$(call level_spef,drx_rx,$(1))
FLAT_CLOCKS_func := $(RX_CLOCKS)
endif
FLAT_CLOCKS_shift := clk_core

# mode and corner of a run name such as func_slow
flat_run = rm -f $(FLAT_DIR)/$(FLAT_LEVEL)_$(1).pairs $(FLAT_DIR)/$(FLAT_LEVEL)_$(1).groups; \
  $(TARGETS_RUN) $(FLAT_DIR)/$(FLAT_LEVEL)_$(1).log $(3) env \
  $(call FLAT_ENV,$(word 2,$(subst _, ,$(1)))) MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) \
  CLOCKS="$(FLAT_CLOCKS_$(word 1,$(subst _, ,$(1))))" SDC=$(2) PAIRS_OUT=$(FLAT_DIR)/$(FLAT_LEVEL)_$(1).pairs \
  GROUPS_OUT=$(FLAT_DIR)/$(FLAT_LEVEL)_$(1).groups $(TARGETS_STA) scripts/targets/flat_timing.tcl

flat-timing:
	@rm -f $(FLAT_DIR)/failed
	@$(foreach run,$(FLAT_RUNS),$(call flat_run,$(run),constraints/$(FLAT_LEVEL)_$(word 1,$(subst _, ,$(run))).sdc,pass);) true
	@if [ -s $(FLAT_DIR)/failed ]; then echo "FLAT TIMING FAILED:"; cat $(FLAT_DIR)/failed; false; \
	  else echo "FLAT TIMING PASSED"; fi

# ELECTRICAL
# Slew, capacitance and fanout of each routed level in both modes at every corner, with the sign-off extraction,
# against Liberty's limits and the SDC's limit on clock paths, which the timer's own check report leaves out
# (scripts/targets/electrical.tcl). Each session's misses are listed in its log; every run is made, and the rule
# fails on any miss. ELECTRICAL_LEVELS names the levels.
ELECTRICAL_DIR := $(TARGETS_DIR)/electrical
ELECTRICAL_RUNS := func_slow func_typ func_fast shift_slow shift_typ shift_fast
ELECTRICAL_LEVELS ?= drx_rx drx_top
# $(1) the level, $(2) a run name such as func_slow, $(3) the expected verdict, $(4) the SDC
electrical_run = $(TARGETS_RUN) $(ELECTRICAL_DIR)/$(1)_$(2).log $(3) env DATABASE=$(call level_db,$(1)) \
  SPEF=$(call level_spef,$(1),$(word 2,$(subst _, ,$(2)))) SDC=$(4) LEVEL=$(1) MODE=$(word 1,$(subst _, ,$(2))) \
  CORNER=$(word 2,$(subst _, ,$(2))) $(if $(filter drx_top,$(1)),BLOCK_LIBS=$(RX)/drx_rx_final_$(word 2,$(subst _, ,$(2))).lib) \
  $(TARGETS_OPENROAD) scripts/targets/electrical.tcl

electrical:
	@rm -f $(ELECTRICAL_DIR)/failed
	@$(foreach level,$(ELECTRICAL_LEVELS),$(foreach run,$(ELECTRICAL_RUNS),$(call electrical_run,$(level),$(run),pass,$(strip \
	  constraints/$(level)_$(word 1,$(subst _, ,$(run))).sdc));)) true
	@if [ -s $(ELECTRICAL_DIR)/failed ]; then echo "ELECTRICAL FAILED:"; cat $(ELECTRICAL_DIR)/failed; false; \
	  else echo "ELECTRICAL PASSED"; fi

# The check must fail on the placed partition under a clock-path slew limit that its trees cannot meet, and on a
# report line that it cannot read. The placed partition is read with placement estimates, so CI runs this.
electrical-faults:
	@mkdir -p $(FAULT_DIR)
	@test -f $(RX)/place.odb || (echo "FAIL cannot read $(RX)/place.odb"; false)
	cat constraints/drx_rx_func.sdc tests/cases/electrical_tight_clock.sdc > $(FAULT_DIR)/electrical_tight_clock.sdc
	@$(TARGETS_RUN) $(FAULT_DIR)/electrical_tight_clock.log electrical_drx_rx_func_slow env DATABASE=$(RX)/place.odb \
	  SDC=$(FAULT_DIR)/electrical_tight_clock.sdc LEVEL=drx_rx MODE=func CORNER=slow \
	  $(TARGETS_OPENROAD) scripts/targets/electrical.tcl
	@grep -q "on a clock path" $(FAULT_DIR)/electrical_tight_clock.log || \
	  (echo "fault not seen: no pin over the clock-path limit listed"; false)
	@echo "every fault seen"

# STRICT ANTENNAS
# The kit's antenna deck made strict at run time (scripts/antenna/strict.sh) on each level's GDS, with the metal and
# gates inside its macros: a diode counts only from the metal that joins it to the gate. The top takes over half an
# hour. ANTENNA_LEVELS names the levels, ANTENNA_THREADS the deck's threads.
ANTENNA_DIR := build/antenna
ANTENNA_LEVELS ?= drx_rx drx_top
ANTENNA_THREADS ?= 4

antenna-strict:
	@rm -f $(ANTENNA_DIR)/failed
	@$(foreach level,$(ANTENNA_LEVELS),$(TARGETS_RUN) $(ANTENNA_DIR)/$(level).log pass scripts/antenna/strict.sh \
	  $(if $(filter drx_rx,$(level)),$(RX),$(TOP))/final.gds $(level) $(ANTENNA_DIR)/$(level) $(ANTENNA_THREADS);) true
	@if [ -s $(ANTENNA_DIR)/failed ]; then echo "STRICT ANTENNAS FAILED:"; cat $(ANTENNA_DIR)/failed; false; \
	  else echo "STRICT ANTENNAS PASSED"; fi

# The strict deck must fail on a gate joined to a plate of Metal1 with no diode, and pass the same gate with a
# diode on the plate (tests/cases/antenna_plate.py writes both at run time). CI runs this.
antenna-faults:
	@mkdir -p $(ANTENNA_DIR)/faults
	klayout -b -r tests/cases/antenna_plate.py -rd out=$(ANTENNA_DIR)/faults
	@$(TARGETS_RUN) $(ANTENNA_DIR)/faults/plate_bare.log "antenna_strict_plate_bare: 7 markers" scripts/antenna/strict.sh \
	  $(ANTENNA_DIR)/faults/plate_bare.gds plate_bare $(ANTENNA_DIR)/faults/plate_bare 2
	@$(TARGETS_RUN) $(ANTENNA_DIR)/faults/plate_diode.log pass scripts/antenna/strict.sh \
	  $(ANTENNA_DIR)/faults/plate_diode.gds plate_diode $(ANTENNA_DIR)/faults/plate_diode 2
	@if [ -s $(ANTENNA_DIR)/faults/failed ]; then echo "the diode case failed"; false; fi
	@echo "every fault seen"

# CLOCK PAIRS
# The table is written from the runs of both modes at both corners, even where a run misses its slack.
clock-pairs:
	@$(foreach run,$(FLAT_RUNS),$(call flat_run,$(run),constraints/$(FLAT_LEVEL)_$(word 1,$(subst _, ,$(run))).sdc,pass);) true
	python3 scripts/targets/clock_pairs.py --out doc/clock_pairs.rst $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(FLAT_LEVEL)_$(run).pairs)

# KNOWN RISKS
# Flat timing of the routed top in the functional mode at each corner: the divided clocks at their crossings, the
# swap and partial-sum hops around the notch with the top's routed wire, and the clock arrivals. RUN names the
# layouts in the generated text (RUN="top_route_3 and rx_route_6").
RISKS_DIR := $(TARGETS_DIR)/risks
RISKS_CORNERS := slow typ fast
RISKS_ROWS = $(foreach corner,$(RISKS_CORNERS),$(RISKS_DIR)/func_$(corner).rows)
TOP_FUNC_SDC ?= constraints/drx_top_func.sdc
RUN ?=

# log, expected verdict, corner, SDC and rows file of one session
risk_run = $(TARGETS_RUN) $(1) $(2) env $(call TOP_FLAT_ENV,$(3)) MODE=func CORNER=$(3) SDC=$(4) ROWS_OUT=$(5) \
  $(TARGETS_STA) scripts/targets/known_risks.tcl

known-risks:
	@rm -f $(RISKS_DIR)/failed
	@$(TARGETS_RUN) $(RISKS_DIR)/net_lengths.log pass env DATABASE=$(TARGETS_TOP_DB) \
	  LENGTHS_OUT=$(RISKS_DIR)/net_lengths.txt $(TARGETS_OPENROAD) scripts/targets/net_lengths.tcl
	@$(foreach corner,$(RISKS_CORNERS),$(call risk_run,$(RISKS_DIR)/func_$(corner).log,pass,$(corner),$(strip \
	  $(TOP_FUNC_SDC)),$(RISKS_DIR)/func_$(corner).rows);) true
	@if [ -s $(RISKS_DIR)/failed ]; then echo "KNOWN RISKS FAILED:"; cat $(RISKS_DIR)/failed; false; fi
	python3 scripts/targets/handoff_tables.py risks --run "$(RUN)" --lengths $(RISKS_DIR)/net_lengths.txt \
	  --out doc/known_risks.rst $(RISKS_ROWS)

# The pin map and the clock arrivals in doc/integration.rst, from the top's database and the sessions above
integration-tables: known-risks
	@$(TARGETS_RUN) $(RISKS_DIR)/pin_map.log pass env DATABASE=$(TARGETS_TOP_DB) PINS_OUT=$(RISKS_DIR)/pins.txt \
	  $(TARGETS_OPENROAD) scripts/targets/pin_map.tcl
	@if [ -s $(RISKS_DIR)/failed ]; then echo "PIN MAP FAILED:"; cat $(RISKS_DIR)/failed; false; fi
	python3 scripts/targets/handoff_tables.py integration --run "$(RUN)" --pins $(RISKS_DIR)/pins.txt \
	  $(foreach corner,slow typ fast,--liberty $(corner)=$(TOP)/drx_top_final_$(corner).lib) \
	  --doc doc/integration.rst $(RISKS_ROWS)

# VIEWS AGAINST FLAT TIMING
# The top's slack per path group with the partitions as their Liberty views, which the hand-off copies, and flat
# on the same layout, at both corners. Flat timing fails on its own misses here, and its figures still count.
COMPARE_DIR := $(TARGETS_DIR)/compare

abstract-vs-flat:
	@rm -f $(COMPARE_DIR)/failed $(COMPARE_DIR)/*.groups
	@$(foreach corner,slow fast,$(TARGETS_RUN) $(COMPARE_DIR)/abstract_$(corner).log pass env \
	  DATABASE=$(TARGETS_TOP_DB) SPEF=$(call corner_spef,$(TARGETS_TOP_DB),$(corner)) SDC=$(TOP_FUNC_SDC) \
	  LEVEL=drx_top CORNER=$(corner) BLOCK_LIBS=$(RX)/drx_rx_final_$(corner).lib \
	  GROUPS_OUT=$(COMPARE_DIR)/abstract_$(corner).groups $(TARGETS_OPENROAD) scripts/targets/level_timing.tcl;) true
	@if [ -s $(COMPARE_DIR)/failed ]; then echo "LEVEL TIMING FAILED:"; cat $(COMPARE_DIR)/failed; false; fi
	@$(MAKE) --no-print-directory FLAT_LEVEL=drx_top top-flat-groups
	python3 scripts/targets/handoff_tables.py compare --run "$(RUN)" --record runs/top_abstract_vs_flat.rst \
	  $(COMPARE_DIR)/abstract_slow.groups $(COMPARE_DIR)/abstract_fast.groups \
	  $(FLAT_DIR)/drx_top_func_slow.groups $(FLAT_DIR)/drx_top_func_fast.groups

top-flat-groups:
	@$(foreach run,func_slow func_fast,$(call flat_run,$(run),$(TOP_FUNC_SDC),pass);) true

# FLOW AGAINST SIGN-OFF
# The routed top timed as the flow times it, one corner a session with the flow's sign-off extraction, against the
# last sign-off run's functional reports: setup and hold per clock at each corner. RUN names the layout in the
# record. The table is written even where a row lies outside the bound, and the rule then fails.
SIGNOFF_TOP_DIR ?= build/signoff/drx_top
CORRELATION_DIR := build/correlation
CORRELATION_CORNERS := slow typ fast

# log, expected verdict, database, SDC, corner and slack file of one session, whose SPEF files go to a folder named
# as the slack file
flow_timing_run = $(TARGETS_RUN) $(1) $(2) env DATABASE=$(3) SDC=$(4) CORNERS="$(5)" CLOCKS="$(TOP_CLOCKS)" \
  OUT_DIR=$(basename $(6)) SLACKS_OUT=$(6) $(TARGETS_OPENROAD) scripts/targets/flow_timing.tcl

correlation:
	@rm -f $(CORRELATION_DIR)/failed $(CORRELATION_DIR)/flow_*.txt
	@$(foreach corner,$(CORRELATION_CORNERS),$(call flow_timing_run,$(CORRELATION_DIR)/flow_$(corner).log,pass,$(strip \
	  $(TARGETS_TOP_DB)),$(TOP_FUNC_SDC),$(corner),$(CORRELATION_DIR)/flow_$(corner).txt);) true
	@if [ -s $(CORRELATION_DIR)/failed ]; then echo "FLOW TIMING FAILED:"; cat $(CORRELATION_DIR)/failed; false; fi
	python3 scripts/targets/correlation.py $(foreach corner,$(CORRELATION_CORNERS),--flow \
	  $(corner)=$(CORRELATION_DIR)/flow_$(corner).txt) --signoff $(SIGNOFF_TOP_DIR)/timing/func --run "$(RUN)" \
	  --out runs/top_correlation.rst

# The comparison must fail on a sign-off report that lacks a clock of the flow's and on a flow line it cannot read,
# and the session on a missing database and on two corners. These need no layout, so CI runs them.
CORRELATION_FAULTS := $(CORRELATION_DIR)/faults

correlation-faults:
	@rm -rf $(CORRELATION_FAULTS)
	@for view in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do mkdir -p $(CORRELATION_FAULTS)/signoff/$$view; \
	  cp tests/faults/correlation_setup.rpt $(CORRELATION_FAULTS)/signoff/$$view/setup.rpt; \
	  cp tests/faults/correlation_hold.rpt $(CORRELATION_FAULTS)/signoff/$$view/hold.rpt; done
	@$(TARGETS_RUN) $(CORRELATION_FAULTS)/no_clk_q.log "clock clk_q has no setup path" python3 \
	  scripts/targets/correlation.py --flow slow=tests/faults/correlation_flow_slow.txt \
	  --flow typ=tests/faults/correlation_flow_typ.txt --flow fast=tests/faults/correlation_flow_fast.txt \
	  --signoff $(CORRELATION_FAULTS)/signoff --run fault --out $(CORRELATION_FAULTS)/no_clk_q.rst
	@$(TARGETS_RUN) $(CORRELATION_FAULTS)/flow_unparsed.log "tests/faults/correlation_flow_unparsed.txt:3" python3 \
	  scripts/targets/correlation.py --flow slow=tests/faults/correlation_flow_unparsed.txt \
	  --flow typ=tests/faults/correlation_flow_typ.txt --flow fast=tests/faults/correlation_flow_fast.txt \
	  --signoff $(CORRELATION_FAULTS)/signoff --run fault --out $(CORRELATION_FAULTS)/flow_unparsed.rst
	@$(call flow_timing_run,$(CORRELATION_FAULTS)/no_database.log,"cannot read",$(strip \
	  $(CORRELATION_FAULTS)/none.odb),$(TOP_FUNC_SDC),slow,$(CORRELATION_FAULTS)/no_database.txt)
	@$(call flow_timing_run,$(CORRELATION_FAULTS)/two_corners.log,"CORNERS must name one corner",$(strip \
	  $(CORRELATION_FAULTS)/none.odb),$(TOP_FUNC_SDC),slow fast,$(CORRELATION_FAULTS)/two_corners.txt)
	@echo "every fault seen"

# The session must fail on the routed top with no clk_h path.
correlation-session-faults:
	@mkdir -p $(CORRELATION_FAULTS)
	cat $(TOP_FUNC_SDC) tests/faults/known_risks_no_clk_h.sdc > $(CORRELATION_FAULTS)/no_clk_h.sdc
	@$(call flow_timing_run,$(CORRELATION_FAULTS)/no_clk_h.log,"clock clk_h has no setup path",$(strip \
	  $(TARGETS_TOP_DB)),$(CORRELATION_FAULTS)/no_clk_h.sdc,slow,$(CORRELATION_FAULTS)/no_clk_h.txt)
	@echo "every fault seen"

# FAULTS
# Each script must fail on its bad input, made at run time from the partition and the placed top.
FAULT_DIR := $(TARGETS_DIR)/faults

targets-faults: $(TARGETS_DIR)/drx_rx/final.spef
	@mkdir -p $(FAULT_DIR)
	@test -f $(TOP)/place.odb || (echo "FAIL cannot read $(TOP)/place.odb"; false)
	DATABASE=$(RX)/final.odb FAULT_OUT=$(FAULT_DIR)/slow_clock_leaf.odb $(TARGETS_OPENROAD) \
	  tests/faults/targets_slow_clock_leaf.tcl > $(FAULT_DIR)/slow_clock_leaf_make.log 2>&1
	@$(TARGETS_RUN) $(FAULT_DIR)/slow_clock_leaf.log drx_rx_skew_clk_core env DATABASE=$(FAULT_DIR)/slow_clock_leaf.odb \
	  SPEF=$(TARGETS_DIR)/drx_rx/final.spef SDC=constraints/drx_rx_func.sdc LEVEL=drx_rx CLOCKS="$(RX_CLOCKS)" \
	  $(TARGETS_OPENROAD) scripts/targets/clocks.tcl
	@$(TARGETS_RUN) $(FAULT_DIR)/routed_without_spef.log "$(CURDIR)/$(RX)/final.odb is routed" env \
	  DATABASE=$(CURDIR)/$(RX)/final.odb SDC=constraints/drx_rx_func.sdc LEVEL=drx_rx CLOCKS="$(RX_CLOCKS)" \
	  $(TARGETS_OPENROAD) scripts/targets/clocks.tcl
	DATABASE=$(RX)/final.odb FAULT_OUT=$(FAULT_DIR)/hold_flood.odb $(TARGETS_OPENROAD) \
	  tests/faults/targets_hold_flood.tcl > $(FAULT_DIR)/hold_flood_make.log 2>&1
	@$(TARGETS_RUN) $(FAULT_DIR)/hold_flood.log drx_rx_hold_buffers env DATABASE=$(FAULT_DIR)/hold_flood.odb LEVEL=drx_rx \
	  $(TARGETS_OPENROAD) scripts/targets/area.tcl
	DATABASE=$(TOP)/place.odb FAULT_OUT=$(FAULT_DIR)/moved_partition.odb $(TARGETS_OPENROAD) \
	  tests/faults/targets_moved_partition.tcl > $(FAULT_DIR)/moved_partition_make.log 2>&1
	@$(TARGETS_RUN) $(FAULT_DIR)/moved_partition.log drx_top_channels env DATABASE=$(FAULT_DIR)/moved_partition.odb \
	  $(TARGETS_OPENROAD) scripts/targets/channels.tcl
	cat constraints/drx_rx_func.sdc tests/faults/targets_tight_clock.sdc > $(FAULT_DIR)/tight_clock.sdc
	@$(TARGETS_RUN) $(FAULT_DIR)/tight_clock.log flat_func_slow_setup_clk_core env DESIGN=drx_rx NETLIST=$(RX)/final.v \
	  SPEF=$(TARGETS_DIR)/drx_rx/final.spef MODE=func CORNER=slow CLOCKS="$(RX_CLOCKS)" SDC=$(FAULT_DIR)/tight_clock.sdc \
	  PAIRS_OUT=$(FAULT_DIR)/tight_clock.pairs $(TARGETS_STA) scripts/targets/flat_timing.tcl
	@$(TARGETS_RUN) $(FAULT_DIR)/missing_spef.log "cannot read" env DESIGN=drx_rx NETLIST=$(RX)/final.v \
	  SPEF=$(FAULT_DIR)/none.spef MODE=func CORNER=slow CLOCKS="$(RX_CLOCKS)" SDC=constraints/drx_rx_func.sdc \
	  PAIRS_OUT=$(FAULT_DIR)/none.pairs $(TARGETS_STA) scripts/targets/flat_timing.tcl
	@$(TARGETS_RUN) $(FAULT_DIR)/pairs_unparsed.log "tests/faults/targets_pairs_unparsed.txt:2" python3 \
	  scripts/targets/clock_pairs.py --out $(FAULT_DIR)/clock_pairs.rst tests/faults/targets_pairs_unparsed.txt
	@echo "every fault seen"

# The known-risk session must fail on a top with no clk_h path, and the table writer on a line it cannot read.
known-risks-faults:
	@mkdir -p $(FAULT_DIR)
	cat $(TOP_FUNC_SDC) tests/faults/known_risks_no_clk_h.sdc > $(FAULT_DIR)/no_clk_h.sdc
	@$(call risk_run,$(FAULT_DIR)/no_clk_h.log,"known_risks: no setup path in group clk_h",slow,$(strip \
	  $(FAULT_DIR)/no_clk_h.sdc),$(FAULT_DIR)/no_clk_h.rows)
	@$(TARGETS_RUN) $(FAULT_DIR)/risks_unparsed.log "tests/faults/known_risks_unparsed.txt:3" python3 \
	  scripts/targets/handoff_tables.py risks --lengths tests/faults/known_risks_unparsed.txt \
	  --out $(FAULT_DIR)/known_risks.rst tests/faults/known_risks_unparsed.txt
	@echo "every fault seen"

# CLOCK PLAN
# Arrivals at each group of the top's clock sinks, at the slow and fast corners with the flow's sign-off
# extraction, for the specification's clock plan. CLOCK_PLAN_RUN names the run in the generated text.
CLOCK_PLAN_RUN ?= the final top
.PHONY: clock-plan
clock-plan:
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/clock_plan_slow.tsv $(TARGETS_DIR)/clock_plan_fast.tsv
	@for corner in slow fast; do \
	  $(TARGETS_RUN) $(TARGETS_DIR)/clock_plan_$$corner.log pass env DATABASE=$(TARGETS_TOP_DB) CORNER=$$corner \
	    SPEF=$(TOP)/final_$$corner.spef SDC=constraints/drx_top_func.sdc LEVEL=drx_top \
	    BLOCK_LIBS=$(RX)/drx_rx_final_$$corner.lib PARTITION_LIB=$(RX)/drx_rx_final_$$corner.lib \
	    OUTPUT=$(TARGETS_DIR)/clock_plan_$$corner.tsv $(TARGETS_OPENROAD) scripts/targets/clock_plan.tcl || exit 1; \
	done
	python3 scripts/targets/clock_plan.py $(TARGETS_DIR)/clock_plan_slow.tsv $(TARGETS_DIR)/clock_plan_fast.tsv \
	  doc/clock_plan_table.rst "$(CLOCK_PLAN_RUN)"

# The table's join must fail on a row that lacks its figures.
.PHONY: clock-plan-faults
clock-plan-faults:
	! python3 scripts/targets/clock_plan.py tests/faults/clock_plan_short_row.tsv tests/faults/clock_plan_short_row.tsv \
	  $(TARGETS_DIR)/clock_plan_fault.rst fault 2> $(TARGETS_DIR)/clock_plan_fault.log
	grep -q "^FAIL tests/faults/clock_plan_short_row.tsv:1" $(TARGETS_DIR)/clock_plan_fault.log
