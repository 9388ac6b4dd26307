# Satun-WF implementation flow
#
# Every stage restarts from the previous stage's database under build/flow/STAGE/. A stage is redone
# when the content of its inputs changes: each keeps a stamp with the hash of its scripts, its
# upstream stamp and the tool versions, rewritten only when that hash changes, so a fresh checkout
# with new file times rebuilds nothing.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build/flow
# Kit update and ECO folders, set here because the sign-off rules below name them as prerequisites
KIT_UPDATE := $(BUILD)/kit_update
ECO := $(BUILD)/eco
THREADS := 14

# The detailed route runs at its own thread count: 14 cores took run r5's 20 passes in 77 minutes, and the
# router gave the same markers pass for pass at 10 and 14 threads (runs r4 and r5). The frozen flow runs
# alone on 15 cores. The count goes into the routing stages' stamps, since a route repeats exactly only at
# the same count.
ROUTE_THREADS := 14
# The kit-update ECO runs on its own after the frozen design, so its route takes 14 threads: its detailed
# route of 19,697 nets took 4 h 10 min to 65 violations at 6 threads (run k14b).
ECO_THREADS := 14

include flow/satun_wf/config.mk

export FLOW_HOME PDK_ROOT
export FLOW_BLOCK := $(BLOCK)
export FLOW_BUILD := $(abspath $(BUILD))
export FLOW_THREADS := $(THREADS)
export FLOW_SDC := $(abspath $(SDC))

TOOLS := $(shell { yosys -V; openroad -version; } 2>/dev/null | sha1sum | cut -c1-16)
OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui
TIMED := /usr/bin/time -f "elapsed %e s, peak %M kB"

LIBRARY := flow/lib/setup.tcl
BLOCK_FLOW := flow/$(BLOCK)

.PHONY: all views synth scan floorplan pdn place_global place_repair place_detail place report
.PHONY: cts route_clock route_global route_repair route route_eco finish handoff handoff_eco signoff signoff_frozen signoff_eco eco FORCE
.PHONY: scan_stitch scan_shift scan_shift_fault shape_settle_fault xprop formal floorplan_check kit_update kit_update_timing ci

all: place

# Content stamps
define stamp
	@mkdir -p $(@D)
	@{ echo "tools $(TOOLS)"; $(if $(STAMP_SETTINGS),echo "$(STAMP_SETTINGS)";) sha1sum $(filter-out FORCE,$^); } | sha1sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# One OpenROAD stage: $(call openroad_stage,STAGE[,ENVIRONMENT])
define openroad_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "== $(1)"
	@$(2) $(TIMED) $(OPENROAD) $(BLOCK_FLOW)/$(1).tcl > $(BUILD)/$(1)/log.txt 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/log.txt; exit 1; }
	@tail -1 $(BUILD)/$(1)/log.txt
endef

# SRAM views
$(BUILD)/views/inputs.sha: flow/lib/macro_views.tcl FORCE ; $(stamp)
$(BUILD)/views/done: $(BUILD)/views/inputs.sha
	tclsh flow/lib/macro_views.tcl $(BUILD)/views
	@touch $@
views: $(BUILD)/views/done

# Synthesis
$(BUILD)/synth/inputs.sha: flow/synth.tcl flow/$(BLOCK)/config.mk $(RTL) $(BUILD)/views/inputs.sha FORCE ; $(stamp)
$(BUILD)/synth/$(BLOCK).v: $(BUILD)/synth/inputs.sha | $(BUILD)/views/done
	@echo "== synth"
	@FLOW_TOP=$(BLOCK) FLOW_RTL="$(abspath $(RTL))" FLOW_VIEWS=$(abspath $(BUILD)/views) \
	  FLOW_OUT=$(abspath $(BUILD)/synth) FLOW_ABC_DELAY_PS=$(ABC_DELAY_PS) \
	  $(TIMED) yosys -q -l $(BUILD)/synth/log.txt -c flow/synth.tcl > $(BUILD)/synth/stdout.txt 2>&1 \
	  || { tail -30 $(BUILD)/synth/log.txt; exit 1; }
	@grep -A3 "Chip area for top module" $(BUILD)/synth/stat.txt || true
synth: $(BUILD)/synth/$(BLOCK).v

# Scan replacement
$(BUILD)/scan/inputs.sha: $(BLOCK_FLOW)/scan.tcl flow/scan_replace.tcl $(LIBRARY) $(BUILD)/synth/inputs.sha FORCE ; $(stamp)
$(BUILD)/scan/$(BLOCK).odb: $(BUILD)/scan/inputs.sha | $(BUILD)/synth/$(BLOCK).v
	$(call openroad_stage,scan)
scan: $(BUILD)/scan/$(BLOCK).odb

# Floorplan: outline, macros, pins, taps and keep-outs
$(BUILD)/floorplan/inputs.sha: $(BLOCK_FLOW)/floorplan.tcl $(BLOCK_FLOW)/regions.tcl $(BLOCK_FLOW)/config.tcl $(LIBRARY) $(BUILD)/scan/inputs.sha FORCE ; $(stamp)
$(BUILD)/floorplan/$(BLOCK).odb: $(BUILD)/floorplan/inputs.sha | $(BUILD)/scan/$(BLOCK).odb
	$(call openroad_stage,floorplan)
floorplan: $(BUILD)/floorplan/$(BLOCK).odb

# Power grid
$(BUILD)/pdn/inputs.sha: $(BLOCK_FLOW)/pdn.tcl $(BLOCK_FLOW)/regions.tcl $(BLOCK_FLOW)/config.tcl $(LIBRARY) $(BUILD)/floorplan/inputs.sha FORCE ; $(stamp)
$(BUILD)/pdn/$(BLOCK).odb: $(BUILD)/pdn/inputs.sha | $(BUILD)/floorplan/$(BLOCK).odb
	$(call openroad_stage,pdn)
pdn: $(BUILD)/pdn/$(BLOCK).odb

# Placement
$(BUILD)/place_global/inputs.sha: $(BLOCK_FLOW)/place_global.tcl $(BLOCK_FLOW)/config.tcl $(LIBRARY) $(CONSTRAINTS) $(BUILD)/pdn/inputs.sha FORCE ; $(stamp)
$(BUILD)/place_global/$(BLOCK).odb: $(BUILD)/place_global/inputs.sha | $(BUILD)/pdn/$(BLOCK).odb
	$(call openroad_stage,place_global)
place_global: $(BUILD)/place_global/$(BLOCK).odb

$(BUILD)/place_repair/inputs.sha: $(BLOCK_FLOW)/place_repair.tcl $(LIBRARY) $(CONSTRAINTS) $(BUILD)/place_global/inputs.sha FORCE ; $(stamp)
$(BUILD)/place_repair/$(BLOCK).odb: $(BUILD)/place_repair/inputs.sha | $(BUILD)/place_global/$(BLOCK).odb
	$(call openroad_stage,place_repair)
place_repair: $(BUILD)/place_repair/$(BLOCK).odb

$(BUILD)/place_detail/inputs.sha: $(BLOCK_FLOW)/place_detail.tcl $(LIBRARY) $(BUILD)/place_repair/inputs.sha FORCE ; $(stamp)
$(BUILD)/place_detail/$(BLOCK).odb: $(BUILD)/place_detail/inputs.sha | $(BUILD)/place_repair/$(BLOCK).odb
	$(call openroad_stage,place_detail)
place_detail: $(BUILD)/place_detail/$(BLOCK).odb

# Placed reports: utilization, region density, timing at both corners, picture
$(BUILD)/report_place/inputs.sha: $(BLOCK_FLOW)/report_place.tcl $(BLOCK_FLOW)/image.tcl $(BLOCK_FLOW)/regions.tcl $(BLOCK_FLOW)/config.tcl $(LIBRARY) $(CONSTRAINTS) $(BUILD)/place_detail/inputs.sha FORCE ; $(stamp)
$(BUILD)/report_place/done: $(BUILD)/report_place/inputs.sha | $(BUILD)/place_detail/$(BLOCK).odb
	$(call openroad_stage,report_place)
	@$(OPENROAD_GUI) $(BLOCK_FLOW)/image.tcl > $(BUILD)/report_place/image_log.txt 2>&1 \
	  || { tail -20 $(BUILD)/report_place/image_log.txt; exit 1; }
	@touch $@
report: $(BUILD)/report_place/done

place: report

# Scan chains stitched by location on the legal placement
$(BUILD)/scan_stitch/inputs.sha: $(BLOCK_FLOW)/scan_stitch.tcl $(LIBRARY) $(BUILD)/place_detail/inputs.sha FORCE ; $(stamp)
$(BUILD)/scan_stitch/$(BLOCK).odb: $(BUILD)/scan_stitch/inputs.sha | $(BUILD)/place_detail/$(BLOCK).odb
	$(call openroad_stage,scan_stitch)
scan_stitch: $(BUILD)/scan_stitch/$(BLOCK).odb

# Clock trees and repair against the propagated clocks, then insertion and skew on estimated parasitics
CLOCK_CHECK_SDC := --sdc func=$(abspath $(SDC)) --sdc shift=$(abspath constraints/$(BLOCK)_shift.sdc)
$(BUILD)/cts/inputs.sha: $(BLOCK_FLOW)/cts.tcl $(BLOCK_FLOW)/capture.tcl $(BLOCK_FLOW)/eco_room.tcl $(BLOCK_FLOW)/regions.tcl $(BLOCK_FLOW)/config.tcl $(LIBRARY) $(CONSTRAINTS) $(BUILD)/scan_stitch/inputs.sha FORCE ; $(stamp)
$(BUILD)/cts/$(BLOCK).odb: $(BUILD)/cts/inputs.sha | $(BUILD)/scan_stitch/$(BLOCK).odb
	$(call openroad_stage,cts)
	-@flow/checks/clock_tree.sh --odb $(BUILD)/cts/$(BLOCK).odb $(CLOCK_CHECK_SDC) --estimate --hazard-crpr \
	  --out $(BUILD)/cts/clock_tree --threads $(THREADS) > $(BUILD)/cts/clock_tree.txt 2>&1; \
	  grep -E "^CHECK (insertion|skew|hazard)|^clock tree:" $(BUILD)/cts/clock_tree.txt
cts: $(BUILD)/cts/$(BLOCK).odb

# Clock nets and row C's read data routed first, globally and in detail
$(BUILD)/route_clock/inputs.sha: private STAMP_SETTINGS = route threads $(ROUTE_THREADS)
$(BUILD)/route_clock/inputs.sha: $(BLOCK_FLOW)/route_clock.tcl $(BLOCK_FLOW)/eco_room.tcl $(LIBRARY) $(CONSTRAINTS) $(BUILD)/cts/inputs.sha FORCE ; $(stamp)
$(BUILD)/route_clock/$(BLOCK).odb: $(BUILD)/route_clock/inputs.sha | $(BUILD)/cts/$(BLOCK).odb
	$(call openroad_stage,route_clock,FLOW_THREADS=$(ROUTE_THREADS))
route_clock: $(BUILD)/route_clock/$(BLOCK).odb

# Global route of the other nets under the offscreen GUI, which draws the congestion map
$(BUILD)/route_global/inputs.sha: $(BLOCK_FLOW)/route_global.tcl $(BLOCK_FLOW)/eco_room.tcl $(LIBRARY) $(CONSTRAINTS) $(BUILD)/route_clock/inputs.sha FORCE ; $(stamp)
$(BUILD)/route_global/$(BLOCK).odb: $(BUILD)/route_global/inputs.sha | $(BUILD)/route_clock/$(BLOCK).odb
	@mkdir -p $(BUILD)/route_global
	@echo "== route_global"
	@QT_QPA_PLATFORM=offscreen $(TIMED) openroad -no_init -no_splash -gui -exit $(BLOCK_FLOW)/route_global.tcl \
	  > $(BUILD)/route_global/log.txt 2>&1 \
	  || { tail -30 $(BUILD)/route_global/log.txt; exit 1; }
	@test -e $@ || { tail -30 $(BUILD)/route_global/log.txt; exit 1; }
	@tail -1 $(BUILD)/route_global/log.txt
route_global: $(BUILD)/route_global/$(BLOCK).odb

# Timing repair on the global route
$(BUILD)/route_repair/inputs.sha: $(BLOCK_FLOW)/route_repair.tcl $(BLOCK_FLOW)/eco_room.tcl $(BLOCK_FLOW)/capture.tcl $(LIBRARY) $(CONSTRAINTS) $(BUILD)/route_global/inputs.sha FORCE ; $(stamp)
$(BUILD)/route_repair/$(BLOCK).odb: $(BUILD)/route_repair/inputs.sha | $(BUILD)/route_global/$(BLOCK).odb
	$(call openroad_stage,route_repair)
route_repair: $(BUILD)/route_repair/$(BLOCK).odb

# Detailed route with antenna rounds
$(BUILD)/route_detail/inputs.sha: private STAMP_SETTINGS = route threads $(ROUTE_THREADS)
$(BUILD)/route_detail/inputs.sha: $(BLOCK_FLOW)/route_detail.tcl $(BLOCK_FLOW)/eco_room.tcl $(LIBRARY) $(CONSTRAINTS) $(BUILD)/route_repair/inputs.sha FORCE ; $(stamp)
$(BUILD)/route_detail/$(BLOCK).odb: $(BUILD)/route_detail/inputs.sha | $(BUILD)/route_repair/$(BLOCK).odb
	$(call openroad_stage,route_detail,FLOW_THREADS=$(ROUTE_THREADS))
route: $(BUILD)/route_detail/$(BLOCK).odb

# ECO round on the routed database: slew, load and timing repair on parasitics extracted at the sign-off
# command's rules, capture registers moved to their dout1 pins, buffers at SRAM inputs that break the
# antenna rule, the changed nets routed again, antenna rounds. It runs at the detailed route's thread count.
$(BUILD)/route_eco/inputs.sha: private STAMP_SETTINGS = route threads $(ROUTE_THREADS)
$(BUILD)/route_eco/inputs.sha: $(BLOCK_FLOW)/route_eco.tcl $(BLOCK_FLOW)/eco_room.tcl $(BLOCK_FLOW)/capture.tcl $(BLOCK_FLOW)/config.tcl $(LIBRARY) $(CONSTRAINTS) $(BUILD)/route_detail/inputs.sha FORCE ; $(stamp)
$(BUILD)/route_eco/$(BLOCK).odb: $(BUILD)/route_eco/inputs.sha | $(BUILD)/route_detail/$(BLOCK).odb
	$(call openroad_stage,route_eco,FLOW_THREADS=$(ROUTE_THREADS))
route_eco: $(BUILD)/route_eco/$(BLOCK).odb

# Fill, final database, DEF, netlist and GDS. The GDS is kept only once flow/checks/gds.py finds its vias,
# labels and cells, so it is the target.
$(BUILD)/finish/inputs.sha: $(BLOCK_FLOW)/finish.tcl $(BLOCK_FLOW)/image_routed.tcl flow/checks/gds.py $(LIBRARY) $(BUILD)/route_eco/inputs.sha FORCE ; $(stamp)
$(BUILD)/finish/$(BLOCK).gds: $(BUILD)/finish/inputs.sha | $(BUILD)/route_eco/$(BLOCK).odb
	$(call openroad_stage,finish)
	@$(OPENROAD_GUI) $(BLOCK_FLOW)/image_routed.tcl > $(BUILD)/finish/image_log.txt 2>&1 \
	  || { tail -20 $(BUILD)/finish/image_log.txt; exit 1; }
finish: $(BUILD)/finish/$(BLOCK).gds

# Own checks
SCAN_NETLIST ?= $(BUILD)/scan_stitch/$(BLOCK).v
SCAN_REPORTS := $(BUILD)/scan_stitch/reports
scan_shift: $(BUILD)/scan_stitch/$(BLOCK).odb
	flow/checks/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_REPORTS)/chains.txt \
	  --order $(SCAN_REPORTS)/order.txt --out $(BUILD)/scan_shift
scan_shift_fault: $(BUILD)/scan_stitch/$(BLOCK).odb
	flow/checks/scan_shift_fault.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_REPORTS)/chains.txt \
	  --order $(SCAN_REPORTS)/order.txt --out $(BUILD)/scan_shift_fault
xprop:
	flow/checks/xprop.sh --out $(BUILD)/xprop

# The shape assertion of the corner turn on a broken register file, where it must fire
shape_settle_fault:
	tests/shape_settle_fault.sh --out $(BUILD)/shape_settle_fault

# Formal proofs that the two surviving mutants cannot change an output
formal:
	tests/formal/mutants.sh --out $(BUILD)/formal
floorplan_check: $(BUILD)/place_global/$(BLOCK).odb
	flow/checks/floorplan.sh --odb $(BUILD)/place_global/$(BLOCK).odb --scan unstitched

# Sign-off of both levels, the frozen design and then the kit-update ECO: the signoff command with every
# check in both modes, then the own checks on the final views. A miss passes only with its row in the
# level's pending list (signoff/pending, signoff/pending_eco).
signoff: signoff_frozen signoff_eco
signoff_frozen: $(BUILD)/finish/$(BLOCK).gds
	THREADS=$(THREADS) flow/signoff.sh
signoff_eco: $(ECO)/finish/$(BLOCK).gds | signoff_frozen
	THREADS=$(THREADS) LEVEL=eco KIT=$(KIT_UPDATE) flow/signoff.sh

# Kit update for the ECO: don't-use list and met1 to met3 capacitance raised 12%
$(KIT_UPDATE)/inputs.sha: eco/kit_update.tcl FORCE ; $(stamp)
$(KIT_UPDATE)/done: $(KIT_UPDATE)/inputs.sha
	eco/kit_update.tcl $(KIT_UPDATE)
	@touch $@
kit_update: $(KIT_UPDATE)/done

# Timing of the routed database at the kit update's RC against the kit's own
KIT_UPDATE_TIMING := $(BUILD)/kit_update_timing
kit_update_timing: kit_update | $(BUILD)/finish/$(BLOCK).gds
	KIT_TIMING_ODB=$(abspath $(BUILD)/finish/$(BLOCK).odb) KIT_TIMING_KIT=$(abspath $(KIT_UPDATE)) \
	  KIT_TIMING_OUT=$(abspath $(KIT_UPDATE_TIMING)) eco/kit_update_timing.sh

# Kit-update ECO from the frozen final database: banned cells swapped one for one, repair at the new RC,
# the changed nets routed again, then the finish stage's fill, views and GDS under $(ECO)/finish
ECO_SCRIPTS := eco/eco.sh eco/eco.tcl eco/banned_cells.tcl eco/supply_netlist.tcl $(BLOCK_FLOW)/route_eco.tcl $(BLOCK_FLOW)/eco_room.tcl $(BLOCK_FLOW)/capture.tcl \
  $(BLOCK_FLOW)/config.tcl $(BLOCK_FLOW)/finish.tcl flow/checks/gds.py $(LIBRARY) $(CONSTRAINTS)
$(ECO)/inputs.sha: private STAMP_SETTINGS = route threads $(ECO_THREADS)
$(ECO)/inputs.sha: $(ECO_SCRIPTS) $(KIT_UPDATE)/inputs.sha $(BUILD)/finish/inputs.sha FORCE ; $(stamp)
$(ECO)/finish/$(BLOCK).gds: $(ECO)/inputs.sha | $(BUILD)/finish/$(BLOCK).gds $(KIT_UPDATE)/done
	eco/eco.sh --start $(BUILD)/finish/$(BLOCK).odb --kit $(KIT_UPDATE) --views $(BUILD)/views --out $(ECO) \
	  --sdc $(SDC) --threads $(ECO_THREADS)
eco: $(ECO)/finish/$(BLOCK).gds

# CI: sources, bench, mutants and coverage, the flow through global placement and its checks
CI_OUT := $(BUILD)/ci
FRONT_CHECKS := lock,design,bench,coverage,mutants
define ci_step
	@if $(2); then echo "ci: PASS $(1)"; else echo "ci: FAIL $(1)"; touch $(CI_OUT)/failed; fi
endef
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	$(call ci_step,model,(python3 -m pytest -q -p no:cacheprovider model > $(CI_OUT)/model.log 2>&1; s=$$?; tail -3 $(CI_OUT)/model.log; exit $$s))
	$(call ci_step,signoff-front,signoff run signoff/$(BLOCK).toml --only $(FRONT_CHECKS) --out $(CI_OUT)/front -j 4)
	$(call ci_step,formal,(tests/formal/mutants.sh --out $(CI_OUT)/formal > $(CI_OUT)/formal.log 2>&1; s=$$?; tail -1 $(CI_OUT)/formal.log; exit $$s))
	$(call ci_step,shape-settle-fault,(tests/shape_settle_fault.sh --out $(CI_OUT)/shape_settle_fault > $(CI_OUT)/shape_settle_fault.log 2>&1; s=$$?; tail -1 $(CI_OUT)/shape_settle_fault.log; exit $$s))
	$(call ci_step,xprop,(flow/checks/xprop.sh --out $(CI_OUT)/xprop > $(CI_OUT)/xprop.log 2>&1; s=$$?; tail -1 $(CI_OUT)/xprop.log; exit $$s))
	$(call ci_step,place-global,$(MAKE) --no-print-directory place_global)
	$(call ci_step,signoff-early,signoff run signoff/$(BLOCK).toml --early $(BUILD)/place_global/$(BLOCK).odb --out $(CI_OUT)/early -j 4)
	$(call ci_step,floorplan-check,flow/checks/floorplan.sh --odb $(BUILD)/place_global/$(BLOCK).odb --scan unstitched)
	@test ! -e $(CI_OUT)/failed

# Hand-off views of the final database: GDS, abstract LEF, Liberty and SPEF at each corner, netlists, SDC
HANDOFF_SDC := constraints/$(BLOCK)_func.sdc constraints/$(BLOCK)_shift.sdc
handoff: $(BUILD)/finish/$(BLOCK).gds
	flow/views/views.sh --db $(BUILD)/finish --sdc "$(HANDOFF_SDC)" --out $(BUILD)/handoff --threads $(THREADS)
handoff_eco: $(ECO)/finish/$(BLOCK).gds
	flow/views/views.sh --db $(ECO)/finish --sdc "$(HANDOFF_SDC)" --rules $(KIT_UPDATE) --out $(BUILD)/handoff_eco \
	  --threads $(THREADS)

FORCE:
