# Grossular-TAI

SHELL := /bin/bash

export FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS ?= 4
export GHASH_DIGIT ?= 16
export ABC_DELAY_PS ?= 600
export BUILD_DIR := build/flow
export TMPDIR := /tmp

export RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
MODES := func shift capture bist
AT_SPEED_MODES := func capture bist

YOSYS := yosys -q
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
KEY := scripts/stage_key.sh
RUN := scripts/run_stage.sh

.PHONY: synth floorplan pdn place repair stitch timing picture ci-flow check-tests FORCE
.PHONY: ci unit model cases netlist-sims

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
	@$(KEY) $@ flow/floorplan.tcl flow/platform.tcl flow/scan_rules.tcl $<

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.key
	@$(RUN) floorplan $(OPENROAD) flow/floorplan.tcl

$(BUILD_DIR)/pdn.key: $(BUILD_DIR)/floorplan.odb FORCE
	@$(KEY) $@ flow/pdn.tcl flow/platform.tcl $<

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
	@$(KEY) $@ flow/place.tcl flow/platform.tcl $(SDC_FILES) $<

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.key
	@$(RUN) place $(OPENROAD) flow/place.tcl

$(BUILD_DIR)/repair.key: $(BUILD_DIR)/place.odb FORCE
	@$(KEY) $@ flow/repair.tcl flow/platform.tcl $(SDC_FILES) $<

$(BUILD_DIR)/repair.odb: $(BUILD_DIR)/repair.key
	@$(RUN) repair $(OPENROAD) flow/repair.tcl

# Scan chains on the placed database, with their own check
# The chains are stitched beside repair for now, from the same placed database.
stitch: $(BUILD_DIR)/stitch.odb

$(BUILD_DIR)/stitch.key: $(BUILD_DIR)/place.odb FORCE
	@$(KEY) $@ flow/stitch.tcl flow/platform.tcl flow/scan_rules.tcl $<

$(BUILD_DIR)/stitch.odb: $(BUILD_DIR)/stitch.key
	@$(RUN) stitch $(OPENROAD) flow/stitch.tcl
	@ODB=$@ CHAINS=$(BUILD_DIR)/chains.txt $(OPENROAD) scripts/check_chains.tcl

# Placed timing of the at-speed modes at the slow corner
timing: $(BUILD_DIR)/repair.odb
	@for mode in $(AT_SPEED_MODES); do STAGE=repair MODE=$$mode $(RUN) timing_$$mode $(OPENROAD) flow/report.tcl || exit 1; done
	@ODB=$(BUILD_DIR)/repair.odb $(OPENROAD) scripts/check_slvt.tcl

# Placement picture, drawn off screen large enough to show the cells, then shrunk
picture: $(BUILD_DIR)/repair.odb
	@STAGE=repair IMAGE=$(BUILD_DIR)/reports/placement.png QT_QPA_PLATFORM=offscreen $(RUN) picture $(OPENROAD) flow/image.tcl
	@convert $(BUILD_DIR)/reports/placement.png -resize 800x -colors 64 runs/placement.png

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
