# Grossular-TAI

SHELL := /bin/bash

export FLOW_HOME ?= /opt/orfs/flow
# Threads of every stage but the detailed route. Placement, repair and the
# routers depend on the thread count, so it is pinned for repeatable runs.
export NUM_THREADS ?= 8
# Threads of the detailed route stage. The router's memory grows with the
# work routed, not with the threads, and nothing else runs beside it.
export ROUTE_THREADS ?= 12
# Detailed route: the router ends after its iteration of this number (from
# 0), or sooner once no violation is left
export DRT_ITERATIONS ?= 30
export GHASH_DIGIT ?= 16
export ABC_DELAY_PS ?= 600
export BUILD_DIR := build/flow
export TMPDIR := /tmp
PYTHON_EXE ?= python3

export RTL_FILES := $(sort $(wildcard rtl/*.sv))
# The stages time the functional mode alone
FLOW_SDC := constraints/func.sdc constraints/common.sdc constraints/ports.sdc
MODES := func shift capture bist
AT_SPEED_MODES := func capture bist

YOSYS := yosys -q
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
KEY := scripts/stage_key.sh
RUN := scripts/run_stage.sh

.PHONY: synth floorplan pdn place repair stitch timing picture ci-flow check-tests ir-estimate FORCE
.PHONY: cts clock-report grt hold route eco eco_delay final gds final-checks final-sims signoff signoff-run views views-checked check-views layout-picture
.PHONY: ci unit model cases netlist-sims scan-en-timing

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
repair: $(BUILD_DIR)/repair.odb

# Each stage's key holds the hash of its inputs and changes only with them
$(BUILD_DIR)/synth.key: FORCE
	@$(KEY) $@ flow/synth.tcl flow/platform.tcl $(RTL_FILES) GHASH_DIGIT=$(GHASH_DIGIT) ABC_DELAY_PS=$(ABC_DELAY_PS)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.key
	@$(RUN) synth $(YOSYS) -l $(BUILD_DIR)/logs/synth.yosys.log -c flow/synth.tcl

$(BUILD_DIR)/floorplan.key: $(BUILD_DIR)/synth.v FORCE
	@$(KEY) $@ flow/floorplan.tcl flow/macro_pin_clearance.tcl flow/platform.tcl flow/scan_rules.tcl $<

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.key
	@$(RUN) floorplan $(OPENROAD) flow/floorplan.tcl

$(BUILD_DIR)/pdn.key: $(BUILD_DIR)/floorplan.odb FORCE
	@$(KEY) $@ flow/pdn.tcl flow/macro_pin_clearance.tcl flow/platform.tcl $<

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.key
	@$(RUN) pdn $(OPENROAD) flow/pdn.tcl

$(BUILD_DIR)/taps.key: $(BUILD_DIR)/pdn.odb FORCE
	@$(KEY) $@ flow/taps.tcl flow/platform.tcl $<

$(BUILD_DIR)/taps.odb: $(BUILD_DIR)/taps.key
	@$(RUN) taps $(OPENROAD) flow/taps.tcl

$(BUILD_DIR)/scan.key: $(BUILD_DIR)/taps.odb FORCE
	@$(KEY) $@ flow/scan.tcl flow/platform.tcl flow/scan_rules.tcl $<

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.key
	@$(RUN) scan $(OPENROAD) flow/scan.tcl

$(BUILD_DIR)/place.key: $(BUILD_DIR)/scan.odb FORCE
	@$(KEY) $@ flow/place.tcl flow/platform.tcl $(FLOW_SDC) $<

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.key
	@$(RUN) place $(OPENROAD) flow/place.tcl

$(BUILD_DIR)/repair.key: $(BUILD_DIR)/stitch.odb FORCE
	@$(KEY) $@ flow/repair.tcl flow/platform.tcl $(FLOW_SDC) $<

$(BUILD_DIR)/repair.odb: $(BUILD_DIR)/repair.key
	@$(RUN) repair $(OPENROAD) flow/repair.tcl

# OpenROAD's static drop analysis on the placed database, an estimate only
ir-estimate: $(BUILD_DIR)/place.odb
	@$(RUN) ir_estimate $(OPENROAD) flow/ir_estimate.tcl

# Scan chains on the placed database, with their own check, before repair
stitch: $(BUILD_DIR)/stitch.odb

$(BUILD_DIR)/stitch.key: $(BUILD_DIR)/place.odb FORCE
	@$(KEY) $@ flow/stitch.tcl flow/platform.tcl flow/scan_rules.tcl $<

$(BUILD_DIR)/stitch.odb: $(BUILD_DIR)/stitch.key
	@$(RUN) stitch $(OPENROAD) flow/stitch.tcl
	@ODB=$@ CHAINS=$(BUILD_DIR)/chains.txt $(OPENROAD) scripts/check_chains.tcl

# Clock tree with setup and hold repair, global route with repair, detailed
# route, then fill and the final views
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
hold: $(BUILD_DIR)/hold.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
eco_delay: $(BUILD_DIR)/eco_delay.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/cts.key: $(BUILD_DIR)/repair.odb FORCE
	@$(KEY) $@ flow/cts.tcl flow/clock_rules.tcl flow/scan_order.tcl flow/platform.tcl $(FLOW_SDC) $<

# The tree stage orders the chains again by clock leaf and rewrites the chain
# file, which is checked again
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.key
	@$(RUN) cts $(OPENROAD) flow/cts.tcl
	@ODB=$@ CHAINS=$(BUILD_DIR)/chains.txt $(OPENROAD) scripts/check_chains.tcl

# Clock figures of the tree stage: arrivals, port registers, clock pin slew,
# and the crossings that shift times together
CLOCK_REPORTS := func:slow func:fast func:typical shift:slow shift:fast
clock-report: $(BUILD_DIR)/cts.odb
	@for run in $(CLOCK_REPORTS); do \
	    MODE=$${run%:*} CORNER=$${run#*:} $(RUN) clocks_$${run%:*}_$${run#*:} $(OPENROAD) flow/clock_report.tcl || exit 1; \
	done

$(BUILD_DIR)/grt.key: $(BUILD_DIR)/cts.odb FORCE
	@$(KEY) $@ flow/grt.tcl flow/session.tcl flow/clock_rules.tcl flow/platform.tcl $(FLOW_SDC) $<

$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.key
	@$(RUN) grt $(OPENROAD) flow/grt.tcl

$(BUILD_DIR)/hold.key: $(BUILD_DIR)/grt.odb FORCE
	@$(KEY) $@ flow/hold.tcl flow/session.tcl flow/clock_rules.tcl flow/platform.tcl $(FLOW_SDC) $<

$(BUILD_DIR)/hold.odb: $(BUILD_DIR)/hold.key
	@$(RUN) hold $(OPENROAD) flow/hold.tcl

$(BUILD_DIR)/route.key: $(BUILD_DIR)/hold.odb FORCE
	@$(KEY) $@ flow/drt.tcl flow/platform.tcl $< DRT_ITERATIONS=$(DRT_ITERATIONS) ROUTE_THREADS=$(ROUTE_THREADS)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.key
	@$(RUN) route openroad -no_init -exit -threads $(ROUTE_THREADS) flow/drt.tcl

$(BUILD_DIR)/eco.key: $(BUILD_DIR)/route.odb FORCE
	@$(KEY) $@ flow/eco.tcl flow/eco_common.tcl flow/eco_route.tcl flow/eco_check.tcl flow/eco_vt.tcl flow/eco_swaps.tcl flow/eco_split_plan.tcl flow/eco_split.tcl flow/eco_rules.tcl flow/session.tcl flow/clock_rules.tcl flow/platform.tcl $(FLOW_SDC) $< DRT_ITERATIONS=$(DRT_ITERATIONS) ROUTE_THREADS=$(ROUTE_THREADS)

# Repair and global route, then the detailed route alone on the machine as in
# the route stage, then a buffer for the far loads of each net that the route
# left over the slew limit, then the timing on extracted wires
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.key
	@$(RUN) eco $(OPENROAD) flow/eco.tcl
	@$(RUN) eco_route openroad -no_init -exit -threads $(ROUTE_THREADS) flow/eco_route.tcl
	@$(RUN) eco_split_plan $(OPENROAD) flow/eco_split_plan.tcl
	@$(RUN) eco_split openroad -no_init -exit -threads $(ROUTE_THREADS) flow/eco_split.tcl
	@$(RUN) eco_check $(OPENROAD) flow/eco_check.tcl
	@$(RUN) eco_swaps $(OPENROAD) flow/eco_swaps.tcl

# Delay cells of the hold repairs on paths that still miss setup after the
# ECO stage's swaps go a flavour faster where hold allows, into a copy of
# the ECO stage's database
$(BUILD_DIR)/eco_delay.key: $(BUILD_DIR)/eco.odb FORCE
	@$(KEY) $@ flow/eco_delay_plan.tcl flow/eco_delay_write.tcl flow/eco_vt.tcl flow/eco_rules.tcl flow/eco_common.tcl flow/session.tcl flow/clock_rules.tcl flow/platform.tcl $(FLOW_SDC) $<

$(BUILD_DIR)/eco_delay.odb: $(BUILD_DIR)/eco_delay.key
	@$(RUN) eco_delay_plan $(OPENROAD) flow/eco_delay_plan.tcl
	@$(RUN) eco_delay_write $(OPENROAD) flow/eco_delay_write.tcl

# The ECO stage comes between the route and the final stage; SKIP_ECO=1
# fills and streams the routed database as it is
SKIP_ECO ?= 0
FINAL_FROM := $(if $(filter 1,$(SKIP_ECO)),route,eco_delay)

$(BUILD_DIR)/final.key: $(BUILD_DIR)/$(FINAL_FROM).odb FORCE
	@$(KEY) $@ flow/final.tcl flow/platform.tcl $<

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.key
	@FINAL_FROM=$(FINAL_FROM) $(RUN) final $(OPENROAD) flow/final.tcl

# Stream the final DEF with the cells' layouts; the SRAMs have none and stay
# black boxes
KLAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
CELL_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(BUILD_DIR)/klayout.lyt \
	    --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD_DIR)
	@GDS_ALLOW_EMPTY='fakeram.*' $(RUN) gds klayout -zz -rd design_name=grossular_tai \
	    -rd in_def=$(BUILD_DIR)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py

# The project's own checks on the final database, the clock tree at both
# corners
final-checks: $(BUILD_DIR)/final.odb
	@scripts/final_checks.sh

# Test simulations on the final netlist
final-sims: $(BUILD_DIR)/final.odb
	@NETLIST=$(BUILD_DIR)/final.v SIM_DIR=build/netsim/final scripts/sim_scan_shift.sh
	@NETLIST=$(BUILD_DIR)/final.v SIM_DIR=build/netsim/final scripts/sim_bist.sh
	@NETLIST=$(BUILD_DIR)/final.v SIM_DIR=build/netsim/final scripts/sim_key_clear.sh
	@NETLIST=$(BUILD_DIR)/final.v SIM_DIR=build/netsim/final scripts/sim_reset_x.sh

# Everything from the sources to GDS, then side by side under make -k -j4:
# the sign-off run, recorded in runs/signoff.csv, which reads only the
# synthesis netlist, the final database and the GDS; the own checks; the
# final-netlist simulations (about an hour, one after the other); the views
# with their check; and the layout picture. Run one after the other, the
# simulations added about an hour to the sign-off run's 3 h 23 min.
signoff: signoff-run final-checks final-sims views-checked scan-en-timing layout-picture

signoff-run: $(BUILD_DIR)/final.gds
	@signoff run signoff/grossular_tai.toml -j $(NUM_THREADS) --record --out build/signoff/grossular_tai

views-checked: views
	@$(MAKE) --no-print-directory check-views

# Hand-off views of the final layout, under build/views: the abstract, the
# chain definitions, and each corner's SPEF and timing model in a session of
# its own
VIEWS_DIR := build/views
VIEW_CORNERS := slow fast
views: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	@VIEWS_DIR=$(VIEWS_DIR) $(RUN) views_lef $(OPENROAD) flow/views_common.tcl
	@VIEWS_DIR=$(VIEWS_DIR) $(RUN) views_chains $(OPENROAD) flow/views_chains.tcl
	@for corner in $(VIEW_CORNERS); do \
	    VIEWS_DIR=$(VIEWS_DIR) CORNER=$$corner $(RUN) views_spef_$$corner $(OPENROAD) flow/views_spef.tcl || exit 1; \
	    VIEWS_DIR=$(VIEWS_DIR) CORNER=$$corner $(RUN) views_$$corner $(OPENROAD) flow/views.tcl || exit 1; \
	done
	@cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/grossular_tai.gds
	@cp $(BUILD_DIR)/final.v $(VIEWS_DIR)/grossular_tai.v
	@for mode in $(MODES); do cp constraints/$$mode.sdc $(VIEWS_DIR)/; done
	@cp constraints/common.sdc constraints/ports.sdc $(VIEWS_DIR)/
	@echo "Views: written to $(VIEWS_DIR)"

# The views against the floorplan's pin edges and the block's own timing at
# each corner. Each corner's ports are timed in two halves, and the four
# sessions run side by side at one thread each.
VIEW_CHECK_DIR := build/checks/views
check-views:
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/block_timing_*.txt
	@pids=""; for corner in $(VIEW_CORNERS); do for part in 0 1; do \
	    VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEW_CHECK_DIR) CORNER=$$corner PART=$$part/2 \
	        $(RUN) check_views_$${corner}_$$part openroad -no_init -exit -threads 1 scripts/check_views.tcl & pids="$$pids $$!"; \
	done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@$(PYTHON_EXE) scripts/check_views.py --views $(VIEWS_DIR) --timing $(VIEW_CHECK_DIR) --database $(BUILD_DIR)/final.odb

# The least time between a change of scan_en and the clocks' rising edges
# at the ports (lead and lag), from the shift constraints on the final
# layout and the views' extraction at each corner, for the test procedures
scan-en-timing: views
	@for corner in $(VIEW_CORNERS); do \
	    VIEWS_DIR=$(VIEWS_DIR) CORNER=$$corner $(RUN) scan_en_$$corner $(OPENROAD) flow/scan_en_timing.tcl || exit 1; \
	done

# Placed timing of the at-speed modes at the slow corner
timing: $(BUILD_DIR)/repair.odb
	@for mode in $(AT_SPEED_MODES); do STAGE=repair MODE=$$mode $(RUN) timing_$$mode $(OPENROAD) flow/report.tcl || exit 1; done
	@ODB=$(BUILD_DIR)/repair.odb $(OPENROAD) scripts/check_slvt.tcl

# Placement picture, drawn off screen large enough to show the cells, then shrunk
picture: $(BUILD_DIR)/repair.odb
	@STAGE=repair IMAGE=$(BUILD_DIR)/reports/placement.png QT_QPA_PLATFORM=offscreen $(RUN) picture $(OPENROAD) flow/image.tcl
	@convert $(BUILD_DIR)/reports/placement.png -resize 800x -colors 64 runs/placement.png

# Picture of the final layout
layout-picture: $(BUILD_DIR)/final.odb
	@STAGE=final IMAGE=$(BUILD_DIR)/reports/layout.png QT_QPA_PLATFORM=offscreen $(RUN) layout_picture $(OPENROAD) flow/image.tcl
	@convert $(BUILD_DIR)/reports/layout.png -resize 800x -colors 64 runs/layout.png

# The flow through global placement with its checks, as CI runs it
ci-flow: $(BUILD_DIR)/place.odb
	@for mode in $(MODES); do STAGE=place MODE=$$mode $(RUN) check_$$mode $(OPENROAD) flow/check_constraints.tcl || exit 1; done
	@STAGE=place $(RUN) check_layout $(OPENROAD) flow/check_layout.tcl
	@ODB=$(BUILD_DIR)/place.odb $(OPENROAD) scripts/check_floorplan.tcl
	@ODB=$(BUILD_DIR)/place.odb $(OPENROAD) scripts/check_utilization.tcl
	@ODB=$(BUILD_DIR)/place.odb $(OPENROAD) scripts/check_slvt.tcl

# Each check must fail on its bad input
check-tests: $(BUILD_DIR)/place.odb
	@tests/checks/run.sh

# Test simulations on the stitched netlist (long: about 45 minutes in all)
netlist-sims: $(BUILD_DIR)/stitch.odb
	@scripts/sim_scan_shift.sh
	@scripts/sim_bist.sh
	@scripts/sim_key_clear.sh
	@scripts/sim_reset_x.sh

# Unit testbenches
unit:
	@tests/unit/crypto/run.sh
	@tests/unit/backend/run.sh
	@tests/unit/infra/run.sh
	@tests/unit/pipeline/run.sh

# Generated test cases
cases:
	@python3 tests/cases/gen_cases.py

# Murphi protocol models, outside CI
model:
	@$(MAKE) -C model/murphi model counterexamples

# Everything CI runs, ending in a count of passed and failed steps
ci:
	@scripts/ci.sh

FORCE:
