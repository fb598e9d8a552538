# Bedale-CTP build, checks and sign-off

PARTITIONS ?= 7
CORES ?= 8
SHELL := /bin/bash

ROOT := $(abspath .)
BUILD := $(ROOT)/build
# PARTITION_WORK moves the partition's build, and the top then reads the
# partition from there. A WORK_HOME on the command line would reach both flows.
PARTITION_WORK ?= $(BUILD)/flow/ctp_partition
PARTITION_RESULTS := $(PARTITION_WORK)/results/sky130hd/ctp_partition/base
PARTITION_FLOW := $(MAKE) -C flow/ctp_partition WORK_HOME=$(PARTITION_WORK)
TOP_FLOW := $(MAKE) -C flow/bedale_ctp PARTITIONS=$(PARTITIONS) PARTITION_DIR=$(PARTITION_RESULTS)
TOP_RESULTS := $(BUILD)/flow/bedale_ctp/results/sky130hd/bedale_ctp/base
# The repair stage on the routed top writes the final database as a flow
# variant of its own
TOP_FINAL := $(BUILD)/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco
TOP_PASS1 := $(BUILD)/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco_pass1
TOP_PASS2 := $(BUILD)/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco_pass2

# The top reads the partition's views from its placement (CI) or its final database (sign-off)
PARTITION_VIEWS ?= 6_final
# The top's placed database that the early checks and the floorplan check read:
# its detailed placement, or in CI its global placement
TOP_PLACED ?= $(TOP_RESULTS)/3_place.odb

.PHONY: ci function bench mutants coverage xcheck eco1-xcheck own-checks \
  sram-views partition-check partition-place partition-finish partition-abstract partition-timing \
  top-place top-global-place top-finish top-eco early early-partition early-top floorplan-check \
  eco1-src eco1-function eco1-bench eco1-mutants eco1-coverage eco1-synth eco1 eco1-stage \
  signoff signoff-partition signoff-top signoff-eco1 views views-check antenna-gds antenna-test clean

# Continuous integration: every step, then one summary line
ci:
	CORES=$(CORES) scripts/ci.sh

# Function: lock, design description, testbench, mutants and coverage
function:
	signoff run signoff/bedale_ctp.toml --only lock,design,bench,mutants,coverage -j $(CORES) --out $(BUILD)/signoff/function

bench:
	signoff run signoff/bedale_ctp.toml --only lock,design,bench -j $(CORES) --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/bedale_ctp.toml --only mutants -j $(CORES) --out $(BUILD)/signoff/mutants

coverage:
	signoff run signoff/bedale_ctp.toml --only coverage -j $(CORES) --out $(BUILD)/signoff/coverage

# Four-state simulation after reset, of release 1.1.1's RTL (design.json) and of
# ECO 1's patched copy (eco/eco1/design.json, written by make eco1-src; this
# target does not write it, so that it never replaces a copy that a check reads)
xcheck:
	XCHECK_DESIGN=design.json XCHECK_DIR=$(BUILD)/xcheck tests/xcheck/run.sh

eco1-xcheck:
	XCHECK_DESIGN=eco/eco1/design.json XCHECK_DIR=$(BUILD)/xcheck_eco1 tests/xcheck/run.sh

# Partition flow
sram-views:
	flow/common/sram_views.sh

partition-check: sram-views
	$(PARTITION_FLOW) check

partition-place: sram-views
	$(PARTITION_FLOW) place

partition-finish: sram-views
	$(PARTITION_FLOW) finish

partition-abstract: sram-views
	$(PARTITION_FLOW) abstract ABSTRACT_SOURCE=$(PARTITION_VIEWS)

partition-timing:
	$(PARTITION_FLOW) timing STAGE=$(PARTITION_VIEWS)

# Top flow, on the partition's views
top-place: partition-abstract
	$(TOP_FLOW) place

# The top through global placement only (CI), where the scan chains are stitched
top-global-place: partition-abstract
	$(TOP_FLOW) global_place

top-finish: partition-abstract
	$(TOP_FLOW) finish

# Three passes of the repair stage. The second repairs, on a fresh extraction,
# what the first one's antenna diodes and reroutes left, and sets the clock
# taps once more. The third changes no clock tap and only repairs what the
# second one's reroutes left, and it keeps a clean database as it is.
top-eco:
	$(TOP_FLOW) eco ECO_VARIANT=eco_pass1
	$(TOP_FLOW) eco ECO_VARIANT=eco_pass2 ECO_SOURCE=$(TOP_PASS1)/6_1_fill.odb
	$(TOP_FLOW) eco ECO_VARIANT=eco ECO_SOURCE=$(TOP_PASS2)/6_1_fill.odb ECO_CLOCK=0
	$(TOP_FLOW) eco_finish

# ECO 1, the BCID offset, on release 1.1.1's final routed top
# The RTL and testbench patches are applied to a copy under build/, and the
# ECO's synthesis runs as the flow variant eco1 on the patched copy; it is the
# reference that the ECO's result is proved equal to. eco/eco1/delta.py maps
# the correction of the routed netlist (eco/eco1/delta.v), eco/eco1/eco.tcl
# puts it into the routed database, and the stock final report and GDS merge
# finish the variant.
ECO1_SRC := $(BUILD)/eco1/src
ECO1_RESULTS := $(BUILD)/flow/bedale_ctp/results/sky130hd/bedale_ctp/eco1
ECO1_RTL = $(filter-out %/ctp_partition.sv,$(wildcard $(ECO1_SRC)/rtl/*.sv))
ECO1_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/bedale_ctp/config.mk \
  WORK_HOME=$(BUILD)/flow/bedale_ctp FLOW_VARIANT=eco1 NUM_CORES=$(CORES) PARTITIONS=$(PARTITIONS) \
  PARTITION_DIR=$(PARTITION_RESULTS)

eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < eco/eco1/rtl.patch
	patch -p1 -s -d $(ECO1_SRC) < eco/eco1/tb.patch

eco1-function:
	signoff run signoff/bedale_ctp_eco1.toml --only lock,design,bench,mutants,coverage -j $(CORES) --out $(BUILD)/signoff/eco1_function

eco1-bench: eco1-src
	signoff run signoff/bedale_ctp_eco1.toml --only lock,design,bench -j $(CORES) --out $(BUILD)/signoff/eco1_bench

eco1-mutants: eco1-src
	signoff run signoff/bedale_ctp_eco1.toml --only mutants -j $(CORES) --out $(BUILD)/signoff/eco1_mutants

eco1-coverage: eco1-src
	signoff run signoff/bedale_ctp_eco1.toml --only coverage -j $(CORES) --out $(BUILD)/signoff/eco1_coverage

eco1-synth: eco1-src sram-views
	$(ECO1_ORFS) VERILOG_FILES="$(ECO1_RTL)" synth

eco1: eco1-synth
	$(MAKE) eco1-stage

# The ECO stage alone, on the synthesis that is there
eco1-stage:
	python3 eco/eco1/delta.py --delta eco/eco1/delta.v --map eco/eco1/delta.json \
	  --start $(TOP_FINAL)/6_final.v --synth $(ECO1_RESULTS)/1_2_yosys.v \
	  --liberty $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --macro-liberty $(SRAM_LIBS) $(PARTITION_RESULTS)/ctp_partition_typ.lib \
	  --out $(ECO1_RESULTS)/delta.json > $(ECO1_RESULTS)/delta.log
	cp $(TOP_FINAL)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	rm -f $(ECO1_RESULTS)/6_1_fill.odb
	env ECO1_START=$(TOP_FINAL)/6_final.odb ECO1_CONES=$(ECO1_RESULTS)/delta.tcl \
	  ECO1_SDC=$(ROOT)/constraints/bedale_ctp.func.sdc ECO1_CONES_SCRIPT=$(ROOT)/eco/eco1/cones.py \
	  ECO1_EXTRACT_SCRIPT=$(ROOT)/scripts/extract.tcl \
	  ECO1_SYNTH=$(ECO1_RESULTS)/1_2_yosys.v ECO1_LIBERTY=$(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  ECO1_MACRO_LIBERTY="$(SRAM_LIBS) $(PARTITION_RESULTS)/ctp_partition_typ.lib" \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(ROOT)/eco/eco1/eco.tcl RUN_LOG_NAME_STEM=6_0_eco1
	test -s $(ECO1_RESULTS)/6_1_fill.odb
	python3 eco/eco1/frozen.py $(BUILD)/flow/bedale_ctp/reports/sky130hd/bedale_ctp/eco1/eco1_removed.txt \
	  $(ECO1_RESULTS)/delta.json signoff/bedale_ctp_eco1.frozen.toml --compare
	$(ECO1_ORFS) do-6_report do-gds

# Hand-off views of the top from its final database: GDS, LEF with the pins'
# antenna areas, a late and an early Liberty view for each corner (each corner
# in a session of its own), netlist, SPEF for each corner and the SDCs. The
# Liberty views are timed on the views' own SPEF, so that they and flat timing
# of the views see the same parasitics.
VIEWS := $(BUILD)/views
LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(BUILD)/flow/common/sram
SRAM_LIBS := $(SRAM_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib $(SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_FAST_LIBS := $(SRAM_LIBS:.lib=_fast.lib)
# The clock pins keep their driving cell here (no ABSTRACT_VIEW), because the
# writer takes every input's driver delay off the arcs itself.
VIEW_ENV = env SCAN_ENABLE_FREE=1 ABSTRACT_ODB=$(TOP_FINAL)/6_final.odb \
  ABSTRACT_SDC=$(ROOT)/constraints/bedale_ctp.func.sdc ABSTRACT_DIR=$(VIEWS) ABSTRACT_PROPAGATED=1 \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd
VIEW_OPENROAD := openroad -no_init -threads $(CORES) -exit $(ROOT)/scripts/write_views.tcl

views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	EXTRACT_DB=$(TOP_FINAL)/6_final.odb EXTRACT_OUT=$(VIEWS) \
	  openroad -no_init -threads $(CORES) -exit scripts/extract.tcl > $(VIEWS)/logs/extract.log
	mv $(VIEWS)/final.v $(VIEWS)/bedale_ctp.v
	for corner in ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80; do mv $(VIEWS)/$$corner.spef $(VIEWS)/bedale_ctp_$$corner.spef; done
	$(VIEW_ENV) ABSTRACT_CORNER=slow ABSTRACT_SPEF=$(VIEWS)/bedale_ctp_ss_100C_1v60.spef \
	  ABSTRACT_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS) $(PARTITION_RESULTS)/ctp_partition_slow.lib" \
	  $(VIEW_OPENROAD) > $(VIEWS)/logs/slow.log
	$(VIEW_ENV) ABSTRACT_CORNER=typ ABSTRACT_SPEF=$(VIEWS)/bedale_ctp_tt_025C_1v80.spef \
	  ABSTRACT_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS) $(PARTITION_RESULTS)/ctp_partition_typ.lib" \
	  $(VIEW_OPENROAD) > $(VIEWS)/logs/typ.log
	$(VIEW_ENV) ABSTRACT_CORNER=fast ABSTRACT_SPEF=$(VIEWS)/bedale_ctp_ff_n40C_1v95.spef \
	  ABSTRACT_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FAST_LIBS) $(PARTITION_RESULTS)/ctp_partition_fast.lib" \
	  $(VIEW_OPENROAD) > $(VIEWS)/logs/fast.log
	ANTENNA_ODB=$(TOP_FINAL)/6_final.odb ANTENNA_LEF=$(VIEWS)/bedale_ctp.lef \
	  openroad -no_init -threads 1 -python -exit flow/common/abstract_antenna.py > $(VIEWS)/logs/antenna.log
	cp $(TOP_FINAL)/6_final.gds $(VIEWS)/bedale_ctp.gds
	cp constraints/bedale_ctp.func.sdc constraints/bedale_ctp.shift.sdc $(VIEWS)/
	ls -l $(VIEWS)

# Pictures of ECO 1's top: the routed top from its GDS (cells, met1 to met4),
# and its new cells in the head of the channel of the BCID registers
eco1-pictures:
	$(PYTHON_EXE) -c "import runpy; runpy.run_path('$(ROOT)/flow/bedale_ctp/picture_gds.py', \
	  init_globals={'gds': '$(ECO1_RESULTS)/6_final.gds', 'image': '$(BUILD)/eco1_routed.png', 'width': '2400', 'height': '1600'})"
	PICTURE_DB=$(ECO1_RESULTS)/6_final.odb PICTURE_START=$(TOP_FINAL)/6_final.odb PICTURE_IMAGE=$(BUILD)/eco1_channel.png \
	  openroad -no_init -exit eco/eco1/picture.tcl

# The same hand-off views of ECO 1's top (release 1.2), in build/views_eco1
views-eco1:
	$(MAKE) views TOP_FINAL=$(ECO1_RESULTS) VIEWS=$(BUILD)/views_eco1

# One port of each interface at ss and ff on the Liberty views of the built
# views, against flat timing of their netlist and SPEF with the own checks'
# partition
views-check:
	VIEWS_DIR=$(VIEWS) VIEWS_CHECK_DIR=$(BUILD)/views_check VIEWS_SRAM_DIR=$(SRAM_DIR) \
	  PARTITION_INPUTS=$(BUILD)/own/inputs/ctp_partition sta -no_init -threads 1 -exit scripts/views_check.tcl

# Antenna rules on each level's final GDS, flat through its SRAMs and
# partitions, which sign-off's antenna check sees only through their LEF views
# (make own-checks runs the same check on the partition and each top)
antenna-gds:
	status=0; \
	  scripts/antenna_gds.sh $(PARTITION_RESULTS)/6_final.gds ctp_partition $(BUILD)/antenna/ctp_partition \
	    $(PARTITION_RESULTS)/6_final.odb || status=1; \
	  scripts/antenna_gds.sh $(TOP_FINAL)/6_final.gds bedale_ctp $(BUILD)/antenna/bedale_ctp $(TOP_FINAL)/6_final.odb \
	    || status=1; \
	  scripts/antenna_gds.sh $(ECO1_RESULTS)/6_final.gds bedale_ctp $(BUILD)/antenna/bedale_ctp_eco1 \
	    $(ECO1_RESULTS)/6_final.odb || status=1; \
	  exit $$status

# The GDS antenna check on five small layouts (tests/antenna/): a long wire on
# a gate, the same with a diode joined through met1, with one joined only
# through met3, on a supply net, and with the gate inside a placed block
antenna-test:
	ANTENNA_TEST_DIR=$(BUILD)/antenna_test tests/antenna/run.sh

# Constraints and taps before routing, on each level's placed database (place both first)
early: early-partition early-top

early-partition:
	signoff run signoff/ctp_partition.toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb -j $(CORES) \
	  --out $(BUILD)/signoff/ctp_partition.early

early-top:
	signoff run signoff/bedale_ctp.toml --early $(TOP_PLACED) -j $(CORES) \
	  --out $(BUILD)/signoff/bedale_ctp.early

# Floorplan, pin, layer and scan targets of both placed levels
floorplan-check:
	DESIGN_NAME=ctp_partition CHECK_DB=$(PARTITION_RESULTS)/3_3_place_gp.odb CORE_UTILIZATION=45 \
	  MAX_ROUTING_LAYER=met4 SCAN_CHAINS=1 openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl
	$(TOP_FLOW) check CHECK_DB=$(TOP_PLACED)

# Sign-off of every level from a clean build, then the project's own checks
signoff: signoff-partition signoff-top signoff-eco1 own-checks

signoff-partition: partition-finish
	$(MAKE) partition-abstract PARTITION_VIEWS=6_final
	signoff run signoff/ctp_partition.toml -j $(CORES) --out $(BUILD)/signoff/ctp_partition

signoff-top: signoff-partition
	$(MAKE) top-finish PARTITION_VIEWS=6_final
	$(MAKE) top-eco PARTITION_VIEWS=6_final
	signoff run signoff/bedale_ctp.toml -j $(CORES) --out $(BUILD)/signoff/bedale_ctp

signoff-eco1: signoff-top
	$(MAKE) eco1 PARTITION_VIEWS=6_final
	signoff run signoff/bedale_ctp_eco1.toml -j $(CORES) --out $(BUILD)/signoff/bedale_ctp_eco1

# The own checks on release 1.1.1's top and RTL and on the ECO's top and patched
# RTL, each in a folder of its own; both run before either verdict counts
own-checks:
	status=0; XCHECK_DESIGN=design.json scripts/own_checks.sh || status=1; \
	  OWN_DIR=build/own_eco1 TOP_DB=$(ECO1_RESULTS)/6_final.odb TOP_SIGNOFF=build/signoff/bedale_ctp_eco1 \
	  XCHECK_DESIGN=eco/eco1/design.json scripts/own_checks.sh || status=1; exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/xcheck $(BUILD)/xcheck_eco1 $(BUILD)/own $(BUILD)/ci $(BUILD)/antenna $(BUILD)/antenna_test
