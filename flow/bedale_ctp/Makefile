# bedale_ctp flow: make -C flow/bedale_ctp place, cts, global_route, route, finish [PARTITIONS=7]

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_DIR)/../..)
WORK_HOME := $(PROJECT_ROOT)/build/flow/bedale_ctp
RESULTS := $(WORK_HOME)/results/sky130hd/bedale_ctp/base
PARTITIONS ?= 7
TOP_CORES ?= 8
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(TOP_CORES) PARTITIONS=$(PARTITIONS)

.PHONY: synth floorplan place cts global_place global_route route finish check timing picture final_picture routing_picture \
  power_sources

synth floorplan place cts route finish:
	$(ORFS) $@

# Global placement, where the scan chains are stitched
global_place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

global_route:
	$(ORFS) $(RESULTS)/5_1_grt.odb

# One stage again on the saved database of the stage before, without the
# make dependencies (do-cts, do-route, do-finish and so on)
do-%:
	$(ORFS) $@

# Floorplan and scan targets of the placed database
CHECK_DB ?= $(RESULTS)/3_place.odb
check: $(CHECK_DB)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl CHECK_DB=$(CHECK_DB) RUN_LOG_NAME_STEM=check_floorplan

# Timing of one stage against the sign-off constraints, one corner a session:
#   make timing STAGE=4_cts (3_place, 4_cts, 5_1_grt or 6_final)
# Routed databases are extracted with the kit's rules for the corner, and the
# global routes are read from the SPEF that global_route_post.tcl writes. The
# partitions are timed by their abstracts here, and flat by the project's own
# checks.
STAGE ?= 6_final
REPORTS := $(WORK_HOME)/reports/sky130hd/bedale_ctp/base
LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PROJECT_ROOT)/build/flow/common/sram
PARTITION_DIR ?= $(PROJECT_ROOT)/build/flow/ctp_partition/results/sky130hd/ctp_partition/base
SRAM_TIMING_LIBS := $(SRAM_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib \
  $(SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
TIMING_PROPAGATED = $(if $(filter 3_%,$(STAGE)),0,1)
timing_parasitics = $(strip \
  $(if $(filter 6_%,$(STAGE)),rcx $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre,\
  $(if $(filter 5_1_grt,$(STAGE)),$(RESULTS)/5_1_grt_$(2).spef,placement)))
TIMING_ENV = env -u SCAN_ENABLE_FREE TIMING_ODB=$(RESULTS)/$(STAGE).odb \
  TIMING_SDC=$(PROJECT_ROOT)/constraints/bedale_ctp.func.sdc TIMING_PROPAGATED=$(TIMING_PROPAGATED) \
  TIMING_PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd
OPENROAD := openroad -no_init -threads 8 -exit

timing: $(RESULTS)/$(STAGE).odb
	$(TIMING_ENV) TIMING_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_TIMING_LIBS) $(PARTITION_DIR)/ctp_partition_slow.lib" \
	  TIMING_PARASITICS="$(call timing_parasitics,max,slow)" \
	  $(OPENROAD) $(PROJECT_ROOT)/flow/common/report_timing.tcl > $(REPORTS)/$(STAGE)_timing_func_slow.rpt
	$(TIMING_ENV) TIMING_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_TIMING_LIBS) $(PARTITION_DIR)/ctp_partition_fast.lib" \
	  TIMING_PARASITICS="$(call timing_parasitics,min,fast)" \
	  $(OPENROAD) $(PROJECT_ROOT)/flow/common/report_timing.tcl > $(REPORTS)/$(STAGE)_timing_func_fast.rpt
	grep -A6 "^Summary" $(REPORTS)/$(STAGE)_timing_func_slow.rpt $(REPORTS)/$(STAGE)_timing_func_fast.rpt

# Layout pictures of the placed and the final top
picture: $(WORK_HOME)/placed.png
final_picture: $(WORK_HOME)/final.png

$(WORK_HOME)/placed.png: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(TOP_DIR)/picture.tcl PICTURE_DB=$< PICTURE_IMAGE=$@ RUN_LOG_NAME_STEM=picture

$(WORK_HOME)/final.png: $(RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(TOP_DIR)/picture.tcl PICTURE_DB=$< PICTURE_IMAGE=$@ RUN_LOG_NAME_STEM=final_picture

# The routed top drawn from its GDS: cells, met1 to met4 (routing_picture),
# by default the repair stage's final GDS
ROUTED_GDS ?= $(WORK_HOME)/results/sky130hd/bedale_ctp/eco/6_final.gds
routing_picture: $(WORK_HOME)/routed.png

$(WORK_HOME)/routed.png: $(ROUTED_GDS)
	$(PYTHON_EXE) -c "import runpy; runpy.run_path('$(TOP_DIR)/picture_gds.py', \
	  init_globals={'gds': '$<', 'image': '$@', 'width': '2400', 'height': '1600'})"

$(RESULTS)/3_place.odb:
	$(ORFS) place

# Supply feed points for sign-off's IR-drop analysis, in TOML
power_sources: $(WORK_HOME)/power_sources.toml

$(WORK_HOME)/power_sources.toml: $(RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(TOP_DIR)/power_sources.tcl SOURCES_DB=$< SOURCES_OUT=$@ RUN_LOG_NAME_STEM=power_sources

# Repair stage on the routed database, written as a flow variant of its own
# (results/sky130hd/bedale_ctp/eco), then finished by the stock final report
# and GDS merge:
#   make eco [ECO_SOURCE=routed.odb ECO_SPEF_SLOW=ss.spef ECO_SPEF_FAST=ff.spef]
#   make eco_finish
# Without the SPEFs the routed database is extracted first, in an OpenROAD
# session of its own: extraction inside the stage rewrote some wires, and
# detailed routing then refused 54 nets of run t6 (DRT-1010).
ECO_VARIANT ?= eco
ECO_SOURCE ?= $(RESULTS)/6_final.odb
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=
ECO_TRIM_LATE ?= 0
ECO_CLOCK ?= 1
ECO_RESULTS = $(WORK_HOME)/results/sky130hd/bedale_ctp/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=4 PARTITIONS=$(PARTITIONS)

.PHONY: eco eco_finish
ECO_EXTRACT = $(ECO_RESULTS)/extract
eco_spef_slow = $(or $(ECO_SPEF_SLOW),$(ECO_EXTRACT)/ss_100C_1v60.spef)
eco_spef_fast = $(or $(ECO_SPEF_FAST),$(ECO_EXTRACT)/ff_n40C_1v95.spef)

eco: $(ECO_SOURCE)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_SOURCE:.odb=.sdc) $(ECO_RESULTS)/6_1_fill.sdc
	if [ -z "$(ECO_SPEF_SLOW)" ]; then \
	  EXTRACT_DB=$(ECO_SOURCE) EXTRACT_OUT=$(ECO_EXTRACT) openroad -no_init -threads 4 -exit \
	    $(PROJECT_ROOT)/scripts/extract.tcl > $(ECO_RESULTS)/extract.log; fi
	env ECO_SOURCE=$(ECO_SOURCE) ECO_SDC=$(PROJECT_ROOT)/constraints/bedale_ctp.func.sdc ECO_TRIM_LATE=$(ECO_TRIM_LATE) ECO_CLOCK=$(ECO_CLOCK) \
	  ECO_SPEF_SLOW=$(eco_spef_slow) ECO_SPEF_FAST=$(eco_spef_fast) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(TOP_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

eco_finish: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
