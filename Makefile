# Every stage runs at eight threads, whatever the command line says: placement and routing give other results at
# another count, and the recorded figures come from runs at this one.
override THREADS := 8

export FLOW_DIR := $(CURDIR)/flow
export CONSTRAINTS_DIR := $(CURDIR)/constraints
export THREADS

OPENROAD := openroad -no_init -exit
RX := build/drx_rx
TOP := build/drx_top
export BUILD_DIR := $(CURDIR)/build

RX_RTL := $(addprefix rtl/,drx_rx.sv drx_adc_capture.sv drx_nco.sv drx_mixer.sv drx_cic.sv drx_fir.sv \
  drx_compress.sv drx_clock_gate.sv drx_sram_1p_256x32.sv drx_sram_2p_256x32.sv)
TOP_RTL := $(filter-out $(RX_RTL),$(wildcard rtl/*.sv)) $(RX_RTL)
SYNTH_TCL := flow/lib/synth.tcl flow/lib/abc_delay.script flow/lib/abc_area.script
PR_TCL := flow/lib/kit.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/report.tcl

.PHONY: test unit rx-unit handoff-check ci-floorplan-check pictures top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-check handoff handoff-drx_rx handoff-drx_top signoff rx-synth rx-floorplan rx-place rx-abstract rx-check rx-check-fault \
  rx-cts rx-grt rx-route rx-final ci-place clean FORCE

rx-synth: $(RX)/synth.v
rx-floorplan: $(RX)/floorplan.odb
rx-place: $(RX)/place.odb

# A stage reruns only when the content of its inputs changes: each .sum is rewritten only when its digest moves.
# The thread count is part of it, since placement and routing give other results at another count.
define digest
	@mkdir -p $(@D)
	@( md5sum $(filter-out FORCE,$^); echo $(1); echo THREADS=$(THREADS) ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(RX)/synth.sum: $(RX_RTL) flow/drx_rx/synth.tcl $(SYNTH_TCL) FORCE
	$(call digest,CIC_ORDER=$(CIC_ORDER))

$(RX)/synth.v: $(RX)/synth.sum
	cd $(RX) && RTL_FILES="$(addprefix $(CURDIR)/,$(RX_RTL))" CIC_ORDER=$(CIC_ORDER) OUT_DIR=$(CURDIR)/$(RX) \
	  yosys -q -l synth.log -c $(FLOW_DIR)/drx_rx/synth.tcl
	python3 flow/lib/cell_count.py $(RX)/synth_stat.json | tee $(RX)/synth.cells

$(RX)/floorplan.sum: $(RX)/synth.v constraints/drx_rx_func.sdc flow/drx_rx/setup.tcl flow/drx_rx/floorplan.tcl \
  flow/drx_rx/pdn.tcl $(PR_TCL) FORCE
	$(call digest)

$(RX)/floorplan.odb: $(RX)/floorplan.sum
	cd $(RX) && OUT_DIR=$(CURDIR)/$(RX) $(OPENROAD) -log floorplan.log $(FLOW_DIR)/drx_rx/floorplan.tcl

$(RX)/place.sum: $(RX)/floorplan.odb constraints/drx_rx_func.sdc flow/drx_rx/setup.tcl flow/lib/place.tcl $(PR_TCL) FORCE
	$(call digest)

$(RX)/place.odb: $(RX)/place.sum
	cd $(RX) && LEVEL=drx_rx OUT_DIR=$(CURDIR)/$(RX) $(OPENROAD) -log place.log $(FLOW_DIR)/lib/place.tcl

# Views of the placed partition for the top, one corner a session: with several loaded, the fast view would take
# the slow clock-to-output.
rx-abstract: $(RX)/drx_rx_slow.lib $(RX)/drx_rx_fast.lib $(RX)/drx_rx_typ.lib

$(RX)/drx_rx_%.lib: $(RX)/place.odb flow/lib/abstract.tcl
	cd $(RX) && LEVEL=drx_rx CORNERS=$* OUT_DIR=$(CURDIR)/$(RX) $(OPENROAD) -log abstract_$*.log $(FLOW_DIR)/lib/abstract.tcl

$(RX)/drx_rx.lef: $(RX)/drx_rx_slow.lib

# CLOCK TREE, ROUTING AND FINISHING
rx-cts: $(RX)/cts.odb
rx-grt: $(RX)/grt.odb
rx-route: $(RX)/route.odb
rx-final: $(RX)/final.gds $(RX)/drx_rx_final_slow.lib $(RX)/drx_rx_final_fast.lib $(RX)/drx_rx_final_typ.lib

$(RX)/cts.sum: $(RX)/place.odb constraints/drx_rx_func.sdc flow/drx_rx/setup.tcl flow/lib/cts.tcl flow/lib/clock_slew.tcl \
  flow/lib/clock_report.tcl \
  $(PR_TCL) FORCE
	$(call digest)

$(RX)/cts.odb: $(RX)/cts.sum
	cd $(RX) && LEVEL=drx_rx OUT_DIR=$(CURDIR)/$(RX) $(OPENROAD) -log cts.log $(FLOW_DIR)/lib/cts.tcl

$(RX)/grt.sum: $(RX)/cts.odb constraints/drx_rx_func.sdc flow/drx_rx/setup.tcl flow/lib/global_route.tcl \
  flow/lib/antenna_diodes.tcl flow/lib/clock_report.tcl $(PR_TCL) FORCE
	$(call digest)

$(RX)/grt.odb: $(RX)/grt.sum
	cd $(RX) && LEVEL=drx_rx OUT_DIR=$(CURDIR)/$(RX) $(OPENROAD) -log grt.log $(FLOW_DIR)/lib/global_route.tcl

$(RX)/route.sum: $(RX)/grt.odb flow/drx_rx/setup.tcl flow/lib/route.tcl $(PR_TCL) FORCE
	$(call digest)

$(RX)/route.odb: $(RX)/route.sum
	cd $(RX) && LEVEL=drx_rx OUT_DIR=$(CURDIR)/$(RX) $(OPENROAD) -log route.log $(FLOW_DIR)/lib/route.tcl

$(RX)/final.sum: $(RX)/route.odb constraints/drx_rx_func.sdc flow/drx_rx/setup.tcl flow/lib/finish.tcl \
  flow/lib/extract.tcl flow/lib/clock_report.tcl $(PR_TCL) FORCE
	$(call digest)

$(RX)/final.odb: $(RX)/final.sum
	cd $(RX) && LEVEL=drx_rx OUT_DIR=$(CURDIR)/$(RX) $(OPENROAD) -log final.log $(FLOW_DIR)/lib/finish.tcl

# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written for build/drx_rx. It
# reads only the LEFs named: the partition's own abstracts in that folder would define drx_rx twice.
IHP := $(FLOW_HOME)/platforms/ihp-sg13g2
RX_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

$(RX)/klayout.lyt: $(IHP)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(RX) \
	  --lef-files $(IHP)/lef/sg13g2_tech.lef $(IHP)/lef/sg13g2_stdcell.lef \
	  $(foreach m,$(RX_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef) --map-files $(IHP)/sg13g2.map
	sed -i 's|<read-lef-with-def>true|<read-lef-with-def>false|' $@

# The SRAM LEFs name bit-cell frames that their GDS leaves empty.
# A stream carries its date, so the GDS is written again only when the routed database's content changes. A
# partition rebuilt to the same database keeps the GDS that its sign-off run read.
$(RX)/final_gds.sum: $(RX)/final.odb $(RX)/klayout.lyt FORCE
	$(call digest)

$(RX)/final.gds: $(RX)/final_gds.sum
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=drx_rx -rd in_def=$(RX)/final.def -rd out_file=$@ -rd seal_file="" \
	  -rd in_files="$(IHP)/gds/sg13g2_stdcell.gds $(foreach m,$(RX_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds)" \
	  -rd tech_file=$(RX)/klayout.lyt -rd layer_map=$(IHP)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	  > $(RX)/gds.log 2>&1 || (tail $(RX)/gds.log; false)

# Routed views, one corner a session as for the placed ones
$(RX)/drx_rx_final_%.lib: $(RX)/final.odb flow/lib/views.tcl flow/lib/extract.tcl
	cd $(RX) && LEVEL=drx_rx CORNERS=$* OUT_DIR=$(CURDIR)/$(RX) $(OPENROAD) -log views_$*.log $(FLOW_DIR)/lib/views.tcl

$(RX)/drx_rx_final.lef: $(RX)/drx_rx_final_slow.lib

rx-check: $(RX)/place.odb
	cd $(RX) && LEVEL=drx_rx OUT_DIR=$(CURDIR)/$(RX) $(OPENROAD) -log check.log $(CURDIR)/scripts/check_floorplan.tcl

# The check must fail on a placed partition whose FIR SRAM has been turned upside down.
rx-check-fault: $(RX)/place.odb
	cd $(RX) && OUT_DIR=$(CURDIR)/$(RX) $(OPENROAD) -log fault.log $(CURDIR)/tests/faults/drx_rx_rotated_sram.tcl
	cd $(RX) && ! LEVEL=drx_rx OUT_DIR=$(CURDIR)/$(RX) DATABASE=$(CURDIR)/$(RX)/fault_rotated_sram.odb \
	  $(OPENROAD) -log fault_check.log $(CURDIR)/scripts/check_floorplan.tcl
	grep FAIL $(RX)/fault_check.log

# CI places the partition and synthesizes the top, whose netlist the early sign-off run reads.
ci-place: rx-check top-synth
	ln -sf place.odb $(RX)/3_place.odb
	ln -sf synth.v $(TOP)/1_synth.v

ci-floorplan-check: rx-check rx-check-fault

test:
	scripts/ci_test.sh

# The top's unit benches: each case prints one BENCH line, and all nine must pass.
unit:
	@mkdir -p build/top
	sh tests/unit/top/run.sh > build/top/unit.log 2>&1 || { tail -n 20 build/top/unit.log; exit 1; }
	@grep BENCH build/top/unit.log
	@! grep -q "BENCH FAIL" build/top/unit.log
	@test "$$(grep -c 'BENCH PASS' build/top/unit.log)" -eq 9 || { echo "FAIL: not every unit bench case passed"; exit 1; }

# The partition's unit bench at CIC order 2, built with assertions: scan shift after functional samples, and one
# SYNC and one reset case, with one result line for each.
RX_UNIT_BUILD ?= build/rx_unit

rx-unit:
	@mkdir -p $(RX_UNIT_BUILD)
	ORDERS=2 TESTS="shift sync:1 reset:3" ICARUS=0 BUILD=$(RX_UNIT_BUILD) sh tests/unit/rx/run_unit.sh

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb

# The partition is a black box here: its RTL only gives the ports.
$(TOP)/synth.sum: $(TOP_RTL) flow/drx_top/synth.tcl $(SYNTH_TCL) FORCE
	$(call digest)

$(TOP)/synth.v: $(TOP)/synth.sum
	cd $(TOP) && RTL_FILES="$(addprefix $(CURDIR)/,$(TOP_RTL))" OUT_DIR=$(CURDIR)/$(TOP) \
	  yosys -q -l synth.log -c $(FLOW_DIR)/drx_top/synth.tcl
	python3 flow/lib/cell_count.py $(TOP)/synth_stat.json | tee $(TOP)/synth.cells

$(TOP)/floorplan.sum: $(TOP)/synth.v $(RX)/drx_rx_final.lef $(RX)/drx_rx_final_slow.lib $(RX)/drx_rx_final_fast.lib \
  constraints/drx_top_func.sdc flow/drx_top/setup.tcl flow/drx_top/floorplan.tcl flow/drx_top/root_cells.tcl flow/drx_top/pdn.tcl $(PR_TCL) FORCE
	$(call digest)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	cd $(TOP) && OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log floorplan.log $(FLOW_DIR)/drx_top/floorplan.tcl

# Timing-driven placement and its repairs read the partition's views, whose timing the floorplan does not keep.
$(TOP)/place.sum: $(TOP)/floorplan.odb $(RX)/drx_rx_final_slow.lib $(RX)/drx_rx_final_fast.lib constraints/drx_top_func.sdc \
  flow/drx_top/setup.tcl flow/lib/place.tcl $(PR_TCL) FORCE
	$(call digest)

$(TOP)/place.odb: $(TOP)/place.sum
	cd $(TOP) && LEVEL=drx_top OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log place.log $(FLOW_DIR)/lib/place.tcl

# Clock tree, routing and finishing of the top, on the routed partition's views
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.gds

# In the tree stage's repairs no driver of the top takes more than 1 mm of wire: a configuration net to the four
# partitions ran 2.7 mm behind one buffer, 0.71 pF with 5.1 ns of slew at the far partition's input (top_route_6).
TOP_MAX_WIRE := 1000

# The trees and the functional repair run in one session, the shift mode's test clock taps and repair in another.
$(TOP)/cts.sum: $(TOP)/place.odb constraints/drx_top_func.sdc constraints/drx_top_shift.sdc flow/drx_top/setup.tcl \
  flow/drx_top/clock.tcl flow/drx_top/clock_shift.tcl flow/drx_top/root_cells.tcl flow/lib/clock_report.tcl flow/lib/clock_slew.tcl \
  flow/lib/repair.tcl $(RX)/drx_rx_final_slow.lib $(PR_TCL) FORCE
	$(call digest,MAX_WIRE_LENGTH=$(TOP_MAX_WIRE))

$(TOP)/cts.odb: $(TOP)/cts.sum
	cd $(TOP) && LEVEL=drx_top MAX_WIRE_LENGTH=$(TOP_MAX_WIRE) OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log cts.log $(FLOW_DIR)/drx_top/clock.tcl
	cd $(TOP) && LEVEL=drx_top OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log cts_shift.log $(FLOW_DIR)/drx_top/clock_shift.tcl

$(TOP)/grt.sum: $(TOP)/cts.odb constraints/drx_top_func.sdc flow/drx_top/setup.tcl flow/drx_top/global_route.tcl \
  flow/lib/global_route.tcl flow/lib/antenna_diodes.tcl flow/lib/clock_report.tcl $(PR_TCL) FORCE
	$(call digest)

# The top's hold is repaired at its clock stage only, where repair keeps setup. With two corners loaded, the global
# route stage's repair met hold misses on the core reset that the slow corner's latency puts at the fast one, and
# took recovery and setup down to -5.0 and -4.4 ns for them (top_grt_4). At 30 congestion rounds the top kept 3
# edges of overflow beside the tracker's low SRAM (top_grt_13); 100 rounds cleared them on the same tree stage.
$(TOP)/grt.odb: $(TOP)/grt.sum
	cd $(TOP) && LEVEL=drx_top HOLD_REPAIR=0 GRT_ITERATIONS=100 OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log grt.log $(FLOW_DIR)/drx_top/global_route.tcl

$(TOP)/route.sum: $(TOP)/grt.odb flow/drx_top/setup.tcl flow/drx_top/route.tcl flow/lib/route.tcl $(PR_TCL) FORCE
	$(call digest)

$(TOP)/route.odb: $(TOP)/route.sum
	cd $(TOP) && LEVEL=drx_top OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log route.log $(FLOW_DIR)/drx_top/route.tcl

# The top's last slew, capacitance and timing misses are repaired on the routed database, timed with the
# sign-off extraction, in both modes.
top-eco: $(TOP)/eco_drc.odb

$(TOP)/eco.sum: $(TOP)/route.odb constraints/drx_top_func.sdc constraints/drx_top_shift.sdc flow/drx_top/setup.tcl \
  flow/lib/eco.tcl flow/drx_top/skew_trim.tcl flow/lib/eco_route.tcl flow/lib/eco_electrical.tcl flow/lib/extract.tcl \
  flow/lib/clock_report.tcl $(RX)/drx_rx_final_slow.lib $(PR_TCL) FORCE
	$(call digest)

# One corner a session: design and setup at slow, then hold at fast, since the timer mixes two loaded corners in
# the divided clocks' latency.
$(TOP)/eco.odb: $(TOP)/eco.sum
	cd $(TOP) && LEVEL=drx_top CORNERS=slow OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco.log $(FLOW_DIR)/lib/eco.tcl

$(TOP)/eco_hold.sum: $(TOP)/eco.odb constraints/drx_top_func.sdc flow/drx_top/setup.tcl flow/lib/eco_hold.tcl \
  flow/lib/eco_route.tcl flow/lib/extract.tcl $(PR_TCL) FORCE
	$(call digest)

$(TOP)/eco_hold.odb: $(TOP)/eco_hold.sum
	cd $(TOP) && LEVEL=drx_top CORNERS=fast OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_hold.log $(FLOW_DIR)/lib/eco_hold.tcl

# The shift mode's repair follows in a session of its own: its test clock taps and hold.
$(TOP)/eco_shift.sum: $(TOP)/eco_hold.odb constraints/drx_top_shift.sdc flow/drx_top/setup.tcl flow/drx_top/eco_shift.tcl \
  flow/lib/eco_route.tcl flow/lib/extract.tcl $(PR_TCL) FORCE
	$(call digest)

$(TOP)/eco_shift.odb: $(TOP)/eco_shift.sum
	cd $(TOP) && LEVEL=drx_top OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_shift.log $(FLOW_DIR)/drx_top/eco_shift.tcl

# The last electrical misses that the hold repairs leave, at slow, in a session of its own.
$(TOP)/eco_last.sum: $(TOP)/eco_shift.odb constraints/drx_top_func.sdc flow/drx_top/setup.tcl flow/drx_top/eco_last.tcl \
  flow/lib/eco_electrical.tcl flow/lib/eco_route.tcl flow/lib/extract.tcl $(PR_TCL) FORCE
	$(call digest)

$(TOP)/eco_last.odb: $(TOP)/eco_last.sum
	cd $(TOP) && LEVEL=drx_top CORNERS=slow OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_last.log $(FLOW_DIR)/drx_top/eco_last.tcl

# The asynchronous reset paths: removal in shift at fast and recovery at slow are read in sessions of their own,
# then the repair runs at fast in the functional mode (flow/drx_top/eco_reset.tcl).
$(TOP)/eco_reset.sum: $(TOP)/eco_last.odb constraints/drx_top_func.sdc constraints/drx_top_shift.sdc \
  flow/drx_top/setup.tcl flow/drx_top/eco_reset.tcl flow/lib/eco_route.tcl flow/lib/extract.tcl $(PR_TCL) FORCE
	$(call digest)

$(TOP)/eco_reset.odb: $(TOP)/eco_reset.sum
	cd $(TOP) && LEVEL=drx_top STEP=shift CORNERS=fast OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_reset_shift.log $(FLOW_DIR)/drx_top/eco_reset.tcl
	cd $(TOP) && LEVEL=drx_top STEP=recovery CORNERS=slow OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_reset_recovery.log $(FLOW_DIR)/drx_top/eco_reset.tcl
	cd $(TOP) && LEVEL=drx_top STEP=repair CORNERS=fast OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_reset.log $(FLOW_DIR)/drx_top/eco_reset.tcl

# The skew trim of the divided clocks: late SRAM clock pins and early registers are found at slow, the hold slack
# they touch read in shift at fast, then the trim runs at fast in the functional mode (flow/drx_top/eco_skew.tcl).
$(TOP)/eco_skew.sum: $(TOP)/eco_reset.odb constraints/drx_top_func.sdc constraints/drx_top_shift.sdc \
  flow/drx_top/setup.tcl flow/drx_top/eco_skew.tcl flow/lib/eco_route.tcl flow/lib/extract.tcl $(PR_TCL) FORCE
	$(call digest)

$(TOP)/eco_skew.odb: $(TOP)/eco_skew.sum
	cd $(TOP) && LEVEL=drx_top STEP=find CORNERS=slow OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_skew_find.log $(FLOW_DIR)/drx_top/eco_skew.tcl
	cd $(TOP) && LEVEL=drx_top STEP=shift CORNERS=fast OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_skew_shift.log $(FLOW_DIR)/drx_top/eco_skew.tcl
	cd $(TOP) && LEVEL=drx_top STEP=repair CORNERS=fast OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_skew.log $(FLOW_DIR)/drx_top/eco_skew.tcl

# The balance of the flat clock arrivals: the trimmed top's extraction and netlist at slow, its flat clock arrivals
# with the routed partition's netlist and extraction, the hold slack at the partitions' pins and the top's registers
# at fast in both modes, then the repair of the top's late clk_q sinks and the partitions' clock feeds at slow
# (flow/drx_top/eco_balance.tcl).
BALANCE_FLAT := scripts/targets/load_flat.tcl scripts/targets/clock_figures.tcl scripts/targets/common.tcl
$(TOP)/eco_balance.sum: $(TOP)/eco_skew.odb $(RX)/final.v $(RX)/final_slow.spef constraints/drx_top_func.sdc \
  constraints/drx_top_shift.sdc flow/drx_top/setup.tcl flow/drx_top/eco_balance.tcl flow/drx_top/eco_balance_flat.tcl \
  $(BALANCE_FLAT) flow/lib/eco_route.tcl flow/lib/extract.tcl $(PR_TCL) FORCE
	$(call digest)

$(TOP)/eco_balance.odb: $(TOP)/eco_balance.sum
	cd $(TOP) && LEVEL=drx_top STEP=find CORNERS=slow OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_balance_find.log $(FLOW_DIR)/drx_top/eco_balance.tcl
	THREADS=$(THREADS) TARGETS_SCRIPTS=$(CURDIR)/scripts/targets DESIGN=drx_top NETLIST=$(TOP)/eco_balance_find.v \
	  SPEF=$(TOP)/eco_balance_find_slow.spef BLOCKS="$(foreach k,0 1 2 3,u_rx$(k) $(RX)/final.v $(RX)/final_slow.spef)" \
	  MODE=func CORNER=slow SDC=constraints/drx_top_func.sdc FIGURES_OUT=$(TOP)/eco_balance_flat.txt \
	  sta -no_init -exit flow/drx_top/eco_balance_flat.tcl > $(TOP)/eco_balance_flat.log 2>&1 || (tail $(TOP)/eco_balance_flat.log; false)
	cd $(TOP) && LEVEL=drx_top STEP=hold MODE=func CORNERS=fast OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_balance_hold_func.log $(FLOW_DIR)/drx_top/eco_balance.tcl
	cd $(TOP) && LEVEL=drx_top STEP=hold MODE=shift CORNERS=fast OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_balance_hold_shift.log $(FLOW_DIR)/drx_top/eco_balance.tcl
	cd $(TOP) && LEVEL=drx_top STEP=repair CORNERS=slow OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_balance.log $(FLOW_DIR)/drx_top/eco_balance.tcl

# The router's own checker over the whole die, as sign-off's routing check runs it, and a new route of the nets
# that a marker names: the last stage's detailed route reported no violation where sign-off found one (top_route_18).
# The SDC's clock-path slew limit and the kit's fanout limit, which the balance stage's trims and the router's
# diodes can break, and a diode beside each gate that a partition output drives: clock pins over the limit read
# in shift, then the repair in the functional mode, both at slow (flow/drx_top/eco_limits.tcl).
$(TOP)/eco_limits.sum: $(TOP)/eco_balance.odb constraints/drx_top_func.sdc constraints/drx_top_shift.sdc \
  flow/drx_top/setup.tcl flow/drx_top/eco_limits.tcl flow/lib/eco_route.tcl flow/lib/eco_electrical.tcl \
  flow/lib/extract.tcl $(PR_TCL) FORCE
	$(call digest)

$(TOP)/eco_limits.odb: $(TOP)/eco_limits.sum
	cd $(TOP) && LEVEL=drx_top STEP=find CORNERS=slow OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_limits_find.log $(FLOW_DIR)/drx_top/eco_limits.tcl
	cd $(TOP) && LEVEL=drx_top STEP=repair CORNERS=slow OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_limits.log $(FLOW_DIR)/drx_top/eco_limits.tcl

$(TOP)/eco_drc.sum: $(TOP)/eco_limits.odb flow/drx_top/setup.tcl flow/lib/eco_drc.tcl $(PR_TCL) FORCE
	$(call digest)

$(TOP)/eco_drc.odb: $(TOP)/eco_drc.sum
	cd $(TOP) && LEVEL=drx_top ROUTED=eco_limits OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log eco_drc.log $(FLOW_DIR)/lib/eco_drc.tcl

$(TOP)/final.sum: $(TOP)/eco_drc.odb constraints/drx_top_func.sdc flow/drx_top/setup.tcl flow/lib/finish.tcl \
  flow/lib/extract.tcl flow/lib/clock_report.tcl $(PR_TCL) FORCE
	$(call digest)

$(TOP)/final.odb: $(TOP)/final.sum
	cd $(TOP) && LEVEL=drx_top ROUTED=eco_drc OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log final.log $(FLOW_DIR)/lib/finish.tcl

TOP_SRAMS := $(RX_SRAMS) RM_IHPSG13_2P_512x32_c2_bm_bist

$(TOP)/klayout.lyt: $(IHP)/sg13g2.lyt $(RX)/drx_rx_final.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(TOP) \
	  --lef-files $(IHP)/lef/sg13g2_tech.lef $(IHP)/lef/sg13g2_stdcell.lef $(CURDIR)/$(RX)/drx_rx_final.lef \
	  $(foreach m,$(TOP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef) --map-files $(IHP)/sg13g2.map
	sed -i 's|<read-lef-with-def>true|<read-lef-with-def>false|' $@

# The partition enters as its own GDS.
$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/klayout.lyt $(RX)/final.gds
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=drx_top -rd in_def=$(TOP)/final.def -rd out_file=$@ -rd seal_file="" \
	  -rd in_files="$(IHP)/gds/sg13g2_stdcell.gds $(foreach m,$(TOP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds) $(RX)/final.gds" \
	  -rd tech_file=$(TOP)/klayout.lyt -rd layer_map=$(IHP)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP)/gds.log 2>&1 || (tail $(TOP)/gds.log; false)

# Routed views of the top, one corner a session
$(TOP)/drx_top_final_%.lib: $(TOP)/final.odb flow/lib/views.tcl flow/lib/extract.tcl
	cd $(TOP) && LEVEL=drx_top CORNERS=$* OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log views_$*.log $(FLOW_DIR)/lib/views.tcl

$(TOP)/drx_top_final.lef: $(TOP)/drx_top_final_slow.lib

# HAND-OFF VIEWS
# GDS, LEF, Liberty per corner, netlist, SPEF and the constraints of both modes, for each level under build/<level>/handoff
handoff: handoff-drx_rx handoff-drx_top

# The SPEF is written as extracted (typ) and scaled to the slow and fast corners; the LEF gains the antenna areas
# of the cells behind each pin. $(2) names the LEFs of the cells and macros inside the level.
# The committed SDCs need the sign-off installation's helper, so each mode is written again at each corner as
# standard SDC, with the latency of every reference pin that at_mean_arrival chose folded into the port delays,
# and read back in a plain sta before it is delivered.
define handoff_recipe
	mkdir -p build/$(1)/handoff
	cd build/$(1) && LEVEL=$(1) CORNERS="slow typ fast" OUT_DIR=$(CURDIR)/build/$(1) $(OPENROAD) -log handoff.log \
	  $(FLOW_DIR)/lib/handoff.tcl
	cp build/$(1)/final.gds build/$(1)/handoff/$(1).gds
	cp build/$(1)/final.v build/$(1)/handoff/$(1).v
	python3 flow/lib/lef_antenna.py build/$(1)/$(1)_final.lef build/$(1)/handoff/pin_loads.txt \
	  build/$(1)/handoff/$(1).lef $(IHP)/lef/sg13g2_stdcell.lef $(2)
	for corner in slow fast typ; do cp build/$(1)/$(1)_final_$$corner.lib build/$(1)/handoff/$(1)_$$corner.lib; done
	rm -f build/$(1)/handoff/*.sdc
	for corner in slow typ fast; do for mode in func shift; do \
	  (cd build/$(1) && LEVEL=$(1) MODE=$$mode CORNERS=$$corner OUT_DIR=$(CURDIR)/build/$(1) $(OPENROAD) \
	    -log handoff_sdc_$${mode}_$$corner.log $(FLOW_DIR)/lib/handoff_sdc.tcl) || exit 1; \
	done; done
	ls -l build/$(1)/handoff
endef

SRAM_LEF = $(foreach m,$(1),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

handoff-drx_rx: $(RX)/final.gds $(addprefix $(RX)/drx_rx_final_,slow.lib fast.lib typ.lib) flow/lib/handoff.tcl \
  flow/lib/lef_antenna.py constraints/drx_rx_func.sdc constraints/drx_rx_shift.sdc flow/lib/handoff_sdc.tcl \
  flow/lib/resolve_sdc.tcl flow/lib/handoff_sdc_check.tcl
	$(call handoff_recipe,drx_rx,$(call SRAM_LEF,$(RX_SRAMS)))

handoff-drx_top: handoff-drx_rx $(TOP)/final.gds $(addprefix $(TOP)/drx_top_final_,slow.lib fast.lib typ.lib) \
  flow/lib/handoff.tcl flow/lib/lef_antenna.py constraints/drx_top_func.sdc constraints/drx_top_shift.sdc \
  flow/lib/handoff_sdc.tcl flow/lib/resolve_sdc.tcl flow/lib/handoff_sdc_check.tcl
	$(call handoff_recipe,drx_top,$(call SRAM_LEF,$(TOP_SRAMS)) $(RX)/handoff/drx_rx.lef)

# The LEF antenna writer on a two-pin case, with the areas that the cell LEF gives, and on a load it cannot find.
# The SDC writer on a two-flop case whose SDC uses at_mean_arrival: its file must load in a plain sta, which may
# read no other file, and time every port as the case SDC does with the helper. The same reading must fail on the
# case SDC itself and on a file that keeps a reference pin, and the writer must stop at a reference pin on a
# generated clock, which a plain delay can't stand for.
SDC_CASE_CHECK_ENV = LIBERTY=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  NETLIST=tests/cases/handoff_sdc_case.v DESIGN=handoff_sdc_case SPEF= SLACKS=build/handoff_check/handoff_sdc_case.slacks
sdc_case_check = SDC=$(1) $(SDC_CASE_CHECK_ENV) sta -no_init -exit flow/lib/handoff_sdc_check.tcl

handoff-check:
	mkdir -p build/handoff_check
	python3 flow/lib/lef_antenna.py tests/cases/lef_antenna_abstract.lef tests/cases/lef_antenna_loads.txt \
	  build/handoff_check/good.lef $(IHP)/lef/sg13g2_stdcell.lef
	grep -A3 "PIN data_in" build/handoff_check/good.lef | grep -q "ANTENNAGATEAREA 0.1807 LAYER Metal1"
	grep -A3 "PIN data_in" build/handoff_check/good.lef | grep -q "ANTENNADIFFAREA 2.0154 LAYER Metal1"
	grep -A3 "PIN data_out" build/handoff_check/good.lef | grep -q "ANTENNADIFFAREA 0.7086 LAYER Metal1"
	! python3 flow/lib/lef_antenna.py tests/cases/lef_antenna_abstract.lef tests/faults/lef_antenna_unknown_cell.txt \
	  build/handoff_check/bad.lef $(IHP)/lef/sg13g2_stdcell.lef > build/handoff_check/bad.log 2>&1
	grep -q "FAIL.*sg13g2_no_such_cell" build/handoff_check/bad.log
	cd build/handoff_check && SDC=$(CURDIR)/tests/cases/handoff_sdc_case.sdc $(OPENROAD) \
	  $(CURDIR)/tests/cases/handoff_sdc_case.tcl > sdc_case.log 2>&1 || { cat sdc_case.log; false; }
	$(call sdc_case_check,build/handoff_check/handoff_sdc_case.sdc) > build/handoff_check/sdc_good.log 2>&1 \
	  || { cat build/handoff_check/sdc_good.log; false; }
	grep -q "^PASS" build/handoff_check/sdc_good.log
	! $(call sdc_case_check,tests/cases/handoff_sdc_case.sdc) > build/handoff_check/sdc_sources.log 2>&1
	grep -q "FAIL.*sources /opt/signoff/sdc.tcl" build/handoff_check/sdc_sources.log
	! $(call sdc_case_check,tests/faults/handoff_sdc_reference_pin.sdc) > build/handoff_check/sdc_reference.log 2>&1
	grep -q "FAIL.*keeps the reference pin u_first/CLK" build/handoff_check/sdc_reference.log
	! (cd build/handoff_check && SDC=$(CURDIR)/tests/faults/handoff_sdc_generated_clock.sdc $(OPENROAD) \
	  $(CURDIR)/tests/cases/handoff_sdc_case.tcl) > build/handoff_check/sdc_generated.log 2>&1
	grep -q "clk_div is a generated clock" build/handoff_check/sdc_generated.log
	@echo "HANDOFF CHECK PASSED"

top-check: $(TOP)/place.odb
	cd $(TOP) && LEVEL=drx_top OUT_DIR=$(CURDIR)/$(TOP) $(OPENROAD) -log check.log $(CURDIR)/scripts/check_floorplan.tcl

clean:
	rm -rf $(RX) $(TOP)

# Layout pictures for runs/: both placed levels and the routed top
pictures: runs/drx_rx_place.png runs/drx_top_place.png runs/drx_top_final.png

runs/%_place.png: build/%/place.odb flow/lib/place_def.tcl flow/lib/picture.py
	cd build/$* && LEVEL=$* OUT_DIR=$(CURDIR)/build/$* $(OPENROAD) -log place_def.log $(FLOW_DIR)/lib/place_def.tcl
	python3 flow/lib/picture.py build/$*/place_boxes.txt $@

runs/%_final.png: build/%/final.odb flow/lib/place_def.tcl flow/lib/picture.py
	cd build/$* && LEVEL=$* STAGE=final OUT_DIR=$(CURDIR)/build/$* $(OPENROAD) -log final_def.log $(FLOW_DIR)/lib/place_def.tcl
	python3 flow/lib/picture.py build/$*/final_boxes.txt $@

# Rules of the sign-off scripts and simulations, one file each
include $(wildcard mk/*.mk)

# Every level from a clean checkout to GDS, then sign-off and the own scripts. It takes hours.
signoff:
	scripts/signoff_all.sh
