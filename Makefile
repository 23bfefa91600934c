# Molasse-EVM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS := 8
export TMPDIR ?= /tmp
export TERM ?= dumb

# Release 1.0 is built from the RTL. Release 1.1 is an ECO on release 1.0's
# final database: its RTL and testbench are the patches in eco/ applied to a
# copy of rtl/ and tb/, and its build folder is build/eco.
RELEASE ?= 1.0
ifeq ($(RELEASE),1.0)
BUILD       := build/flow
VIEWS       := build/views
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/molasse_evm.toml
SIGNOFF_NAME   := molasse_evm
SOURCE      := .
ECO_CLOCKS  := balance
ECO_NAMES   := eco
else ifeq ($(RELEASE),1.1)
BUILD       := build/eco
VIEWS       := build/eco/views
DESIGN_JSON := designs/molasse_evm_eco.json
SIGNOFF_CONFIG := signoff/molasse_evm_eco.toml
SIGNOFF_NAME   := molasse_evm-eco
SOURCE      := $(BUILD)/src
ECO_CLOCKS  := keep
ECO_NAMES   := eco_1v1
else
$(error RELEASE is $(RELEASE), not 1.0 or 1.1)
endif
RELEASED := build/flow
KIT_DIR  := $(RELEASED)/kit

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export RTL_FILES

OPENROAD := openroad -no_init -exit -threads $(THREADS)
COMMON   := flow/config.tcl flow/common.tcl
SDC      := constraints/func.sdc constraints/crossings.sdc
SRAMS    := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT      := $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef $(KIT_DIR)/$(sram)_TT_1p8V_25C.lib)
SIGNOFF_KIT := $(foreach sram,$(SRAMS),$(KIT_DIR)/signoff/$(sram)_TT_1p8V_25C.lib)

.PHONY: all kit synth floorplan pdn place cts groute route eco finish gds views check-floorplan early clock-report gray-bus sram-pin-slew scan-sim scan-capture four-state picture signoff ci-flow clean FORCE

all: views

kit: $(KIT) $(SIGNOFF_KIT)
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_groute.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/8_eco.odb

# Each stage depends on a stamp that holds the hash of its inputs. The stamp
# is rewritten only when that hash changes, so a stage is redone when the
# content of an input changes and not when only its date does.
$(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports:
	mkdir -p $@

define stamp
$(BUILD)/stamps/$(1).hash: $(2) FORCE | $(BUILD)/stamps
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "make: inputs of $(1) changed"; fi
endef

ifneq ($(RELEASED),$(BUILD))
$(RELEASED)/stamps:
	mkdir -p $@
endif

$(RELEASED)/stamps/kit.hash: flow/kit.tcl flow/config.tcl FORCE | $(RELEASED)/stamps
	@sha256sum flow/kit.tcl flow/config.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of kit changed"; fi
$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl flow/config.tcl))

$(KIT) $(SIGNOFF_KIT) &: $(RELEASED)/stamps/kit.hash
	tclsh flow/kit.tcl

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.hash | $(BUILD)/logs $(BUILD)/reports
	SYNTH_NETLIST=$@ REPORT_DIR=$(BUILD)/reports yosys -c flow/synth.tcl 2>&1 | tee $(BUILD)/logs/1_synth.log > /dev/null
	@cat $(BUILD)/reports/synth_units.rpt

ifeq ($(RELEASE),1.0)
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v $(KIT) flow/floorplan.tcl flow/scan.tcl $(COMMON) $(SDC)))
$(eval $(call stamp,pdn,$(BUILD)/2_floorplan.odb flow/pdn.tcl $(COMMON) $(SDC)))
$(eval $(call stamp,place,$(BUILD)/3_pdn.odb flow/place.tcl flow/scan.tcl flow/check_stage.tcl $(COMMON) $(SDC)))
$(eval $(call stamp,cts,$(BUILD)/4_place.odb flow/cts.tcl flow/clock_tree.tcl flow/check_stage.tcl $(COMMON) $(SDC)))
$(eval $(call stamp,groute,$(BUILD)/5_cts.odb flow/groute.tcl flow/check_stage.tcl $(COMMON) $(SDC)))
$(eval $(call stamp,route,$(BUILD)/6_groute.odb flow/route.tcl flow/check_stage.tcl $(COMMON) $(SDC)))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.hash | $(BUILD)/logs
	SYNTH_NETLIST=$(BUILD)/1_synth.v STAGE_ODB=$@ $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn.hash | $(BUILD)/logs
	PREVIOUS_ODB=$(BUILD)/2_floorplan.odb STAGE_ODB=$@ $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log

$(BUILD)/4_place.odb: $(BUILD)/stamps/place.hash | $(BUILD)/logs $(BUILD)/reports
	PREVIOUS_ODB=$(BUILD)/3_pdn.odb STAGE_ODB=$@ REPORT_DIR=$(BUILD)/reports $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/4_place.log
	STAGE_ODB=$@ $(OPENROAD) flow/check_stage.tcl 2>&1 | tee -a $(BUILD)/logs/4_place.log

$(BUILD)/5_cts.odb: $(BUILD)/stamps/cts.hash | $(BUILD)/logs $(BUILD)/reports
	PREVIOUS_ODB=$(BUILD)/4_place.odb STAGE_ODB=$@ REPORT_DIR=$(BUILD)/reports $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/5_cts.log
	STAGE_ODB=$@ $(OPENROAD) flow/check_stage.tcl 2>&1 | tee -a $(BUILD)/logs/5_cts.log

$(BUILD)/6_groute.odb: $(BUILD)/stamps/groute.hash | $(BUILD)/logs $(BUILD)/reports
	PREVIOUS_ODB=$(BUILD)/5_cts.odb STAGE_ODB=$@ REPORT_DIR=$(BUILD)/reports $(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/logs/6_groute.log
	STAGE_ODB=$@ $(OPENROAD) flow/check_stage.tcl 2>&1 | tee -a $(BUILD)/logs/6_groute.log

$(BUILD)/7_route.odb: $(BUILD)/stamps/route.hash | $(BUILD)/logs $(BUILD)/reports
	PREVIOUS_ODB=$(BUILD)/6_groute.odb STAGE_ODB=$@ REPORT_DIR=$(BUILD)/reports $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/7_route.log
	STAGE_ODB=$@ $(OPENROAD) flow/check_stage.tcl 2>&1 | tee -a $(BUILD)/logs/7_route.log
endif

# Release 1.1: the patched copy of the RTL and testbench, the registers and
# gates whose input cones changed, and those cones copied into release
# 1.0's final database and routed. The later stages are release 1.0's.
ifeq ($(RELEASE),1.1)
ECO_PATCHES  := $(sort $(wildcard eco/counter_clear/*.patch))
RELEASED_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SOURCE_FILES := $(RTL_FILES) $(addprefix $(SOURCE)/,$(wildcard tb/*))
LIBERTY_SLOW := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
$(eval $(call stamp,source,$(ECO_PATCHES) $(RELEASED_RTL) $(wildcard tb/*)))
$(eval $(call stamp,cones,$(RELEASED)/1_synth.v $(BUILD)/1_synth.v flow/eco_cones.py))
$(eval $(call stamp,patch,$(RELEASED)/final.odb $(BUILD)/cones.json flow/eco_patch.tcl $(COMMON) $(SDC)))
$(eval $(call stamp,diodes,$(BUILD)/7_patch.odb flow/eco_diodes.tcl $(COMMON)))

.PHONY: eco-source
eco-source: $(SOURCE_FILES)

$(SOURCE_FILES) &: $(BUILD)/stamps/source.hash
	rm -rf $(SOURCE)
	mkdir -p $(SOURCE)
	cp -r rtl tb $(SOURCE)/
	for patch in $(ECO_PATCHES); do echo "make: applying $$patch"; patch -p1 -s -d $(SOURCE) < $$patch || exit 1; done

$(BUILD)/cones.json: $(BUILD)/stamps/cones.hash | $(BUILD)/logs
	python3 flow/eco_cones.py --old $(RELEASED)/1_synth.v --new $(BUILD)/1_synth.v \
	  --liberty $(LIBERTY_SLOW) $(filter %.lib,$(KIT)) --work $(BUILD)/cones --out $@ 2>&1 | tee $(BUILD)/logs/7_cones.log

$(BUILD)/7_patch.odb: $(BUILD)/stamps/patch.hash | $(BUILD)/logs $(BUILD)/reports
	PREVIOUS_ODB=$(RELEASED)/final.odb ECO_CONES=$(BUILD)/cones.json STAGE_ODB=$@ REPORT_DIR=$(BUILD)/reports \
	  $(OPENROAD) flow/eco_patch.tcl 2>&1 | tee $(BUILD)/logs/7_patch.log

$(BUILD)/7_route.odb: $(BUILD)/stamps/diodes.hash | $(BUILD)/logs
	PREVIOUS_ODB=$(BUILD)/7_patch.odb STAGE_ODB=$@ $(OPENROAD) flow/eco_diodes.tcl 2>&1 | tee $(BUILD)/logs/7_diodes.log
	STAGE_ODB=$@ $(OPENROAD) flow/check_stage.tcl 2>&1 | tee -a $(BUILD)/logs/7_diodes.log

$(RELEASED)/final.odb:
	$(MAKE) RELEASE=1.0 finish
endif

# Checks on the placed database
FLOORPLAN_ODB ?= $(BUILD)/4_place.odb
STARTING_ODB  ?= $(RELEASED)/2_floorplan.odb
check-floorplan: $(FLOORPLAN_ODB) $(STARTING_ODB)
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) STARTING_ODB=$(STARTING_ODB) $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/4_place.odb
	signoff run signoff/molasse_evm.toml --early $(BUILD)/4_place.odb

# Database and parasitics of the project's own timing checks. Without
# SPEF_DIR they use placement estimates; after a full run, give the
# sign-off command's parasitics folder.
CHECK_ODB ?= $(BUILD)/5_cts.odb
SPEF_DIR  ?=
spef_slow := ss_100C_1v60.spef
spef_fast := ff_n40C_1v95.spef
corner_spef = $(if $(SPEF_DIR),$(SPEF_DIR)/$(spef_$(1)))

# Insertion delay and skew of every clock at the slow, typical and fast
# corners, with the clock-pin slew at the typical one and the stages of the
# core tree. Without SPEF_DIR the wires are estimated from placement, or from
# a global route of their own with CLOCK_GLOBAL_ROUTE=1.
spef_typical := tt_025C_1v80.spef
export CLOCK_GLOBAL_ROUTE CLOCK_SLEW_LIMIT
clock-report: $(CHECK_ODB) | $(BUILD)/reports
	status=0; \
	$(foreach corner,slow typical fast,CLOCK_ODB=$(CHECK_ODB) CLOCK_CORNER=$(corner) CLOCK_SPEF=$(call corner_spef,$(corner)) \
	  CLOCK_REPORT=$(BUILD)/reports/clock_$(corner).rpt $(OPENROAD) scripts/clock_report.tcl || status=1;) \
	exit $$status

# Spread and delay of the Gray pointer buses at both corners
gray-bus: $(CHECK_ODB) | $(BUILD)/reports
	status=0; \
	$(foreach corner,slow fast,GRAY_ODB=$(CHECK_ODB) GRAY_CORNER=$(corner) GRAY_SPEF=$(call corner_spef,$(corner)) \
	  GRAY_REPORT=$(BUILD)/reports/gray_bus_$(corner).rpt $(OPENROAD) scripts/gray_bus.tcl || status=1;) \
	exit $$status

# Transition at the SRAM address and mask pins at both corners, on extracted
# parasitics only
sram-pin-slew: $(CHECK_ODB) | $(BUILD)/reports
	status=0; \
	$(foreach corner,slow fast,SLEW_ODB=$(CHECK_ODB) SLEW_CORNER=$(corner) SLEW_SPEF=$(call corner_spef,$(corner)) \
	  SLEW_REPORT=$(BUILD)/reports/sram_pin_slew_$(corner).rpt $(OPENROAD) scripts/sram_pin_slew.tcl || status=1;) \
	exit $$status

# Flow in CI: through placement and its timing repair, then the floorplan
# checks and the early sign-off on the placed database
ci-flow: $(BUILD)/4_place.odb $(SIGNOFF_KIT)
	$(MAKE) check-floorplan
	signoff run signoff/molasse_evm.toml --early $(BUILD)/4_place.odb --out build/signoff/ci_flow

# Timing ECO on the routed database, then an electrical pass on the
# extraction of its routes. Each corner is extracted in a session of its own
# before and after each pass, because extraction drops the router's patches
# from the database that it reads.
$(BUILD)/8_eco.odb: $(BUILD)/stamps/eco.hash | $(BUILD)/logs $(BUILD)/reports
	EXTRACT_ODB=$(BUILD)/7_route.odb SPEF_PREFIX=$(BUILD)/reports/route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/8_eco.log
	ECO_PASS=timing ECO_CLOCKS=$(ECO_CLOCKS) ECO_NAMES=$(ECO_NAMES) PREVIOUS_ODB=$(BUILD)/7_route.odb STAGE_ODB=$(BUILD)/8_eco_timing.odb SPEF_PREFIX=$(BUILD)/reports/route \
	  REPORT_DIR=$(BUILD)/reports $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(BUILD)/logs/8_eco.log
	EXTRACT_ODB=$(BUILD)/8_eco_timing.odb SPEF_PREFIX=$(BUILD)/reports/eco_timing $(OPENROAD) flow/extract.tcl 2>&1 | tee -a $(BUILD)/logs/8_eco.log
	ECO_PASS=electrical ECO_CLOCKS=$(ECO_CLOCKS) ECO_NAMES=$(ECO_NAMES) PREVIOUS_ODB=$(BUILD)/8_eco_timing.odb STAGE_ODB=$@ SPEF_PREFIX=$(BUILD)/reports/eco_timing \
	  REPORT_DIR=$(BUILD)/reports $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(BUILD)/logs/8_eco.log
	EXTRACT_ODB=$@ SPEF_PREFIX=$(BUILD)/reports/eco $(OPENROAD) flow/extract.tcl 2>&1 | tee -a $(BUILD)/logs/8_eco.log
	REPORT_ODB=$@ SPEF_PREFIX=$(BUILD)/reports/eco REPORT_FILE=$(BUILD)/reports/eco_setup.rpt \
	  $(OPENROAD) flow/timing_report.tcl 2>&1 | tee -a $(BUILD)/logs/8_eco.log
	STAGE_ODB=$@ $(OPENROAD) flow/check_stage.tcl 2>&1 | tee -a $(BUILD)/logs/8_eco.log

# Finishing, stream and hand-off views
PYTHON_EXE ?= python3
PLATFORM   := $(FLOW_HOME)/platforms/sky130hd
CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SHIFT_CORNERS := ss_100C_1v60 ff_n40C_1v95
STREAM_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(KIT))
STREAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
              $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)
VIEW_FILES := $(addprefix $(VIEWS)/molasse_evm,.gds .lef .v _pg.v $(foreach corner,$(CORNERS),_$(corner).spef _func_$(corner).lib _func_$(corner).sdc)) \
              $(foreach corner,$(SHIFT_CORNERS),$(VIEWS)/molasse_evm_shift_$(corner).lib $(VIEWS)/molasse_evm_shift_$(corner).sdc) \
              $(addprefix $(VIEWS)/,func.sdc shift.sdc crossings.sdc)

finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(VIEW_FILES)

$(eval $(call stamp,eco,$(BUILD)/7_route.odb flow/eco.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/extract.tcl flow/timing_report.tcl flow/check_stage.tcl $(COMMON) $(SDC)))
$(eval $(call stamp,finish,$(BUILD)/8_eco.odb flow/finish.tcl $(COMMON)))
$(eval $(call stamp,gds,$(BUILD)/final.def flow/gds.py $(PLATFORM)/sky130hd.lyt $(STREAM_LEF) $(STREAM_GDS)))
$(eval $(call stamp,views,$(BUILD)/final.odb $(BUILD)/final.gds flow/views.tcl flow/corner_view.tcl $(COMMON) $(SDC) constraints/shift.sdc \
  constraints/handoff/func.sdc constraints/handoff/shift.sdc $(KIT)))

$(BUILD)/final.odb $(BUILD)/final.def &: $(BUILD)/stamps/finish.hash | $(BUILD)/logs $(BUILD)/reports
	PREVIOUS_ODB=$(BUILD)/8_eco.odb STAGE_ODB=$(BUILD)/final.odb STAGE_DEF=$(BUILD)/final.def REPORT_DIR=$(BUILD)/reports \
	  $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/9_finish.log

$(BUILD)/final.gds: $(BUILD)/stamps/gds.hash | $(BUILD)/logs
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --lyt $(PLATFORM)/sky130hd.lyt \
	  --lef $(STREAM_LEF) --gds $(STREAM_GDS) --out $@ 2>&1 | tee $(BUILD)/logs/10_gds.log

# Each mode and corner's timing view and hand-off constraints are written in
# a session of their own. The functional session of a corner extracts its
# parasitics, so it runs ahead of the shift session of that corner.
$(VIEW_FILES) &: $(BUILD)/stamps/views.hash | $(BUILD)/logs
	mkdir -p $(VIEWS)
	FINAL_ODB=$(BUILD)/final.odb VIEW_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/11_views.log
	for view in $(foreach corner,$(CORNERS),func:$(corner)) $(foreach corner,$(SHIFT_CORNERS),shift:$(corner)); do \
	  VIEW_MODE=$${view%%:*} VIEW_CORNER=$${view#*:} FINAL_ODB=$(BUILD)/final.odb VIEW_DIR=$(VIEWS) \
	    $(OPENROAD) flow/corner_view.tcl 2>&1 | tee -a $(BUILD)/logs/11_views.log || exit 1; \
	done
	cp $(BUILD)/final.gds $(VIEWS)/molasse_evm.gds
	cp $(SDC) constraints/shift.sdc $(VIEWS)/

# Checks of the hand-off views as the chip sees them. Each mode's model is
# timed with its hand-off constraints at ss and ff beside the flat layout
# with its parasitics, and at tt alone. The abstract is placed and routed to
# as a macro in a top of its own. Run after make views.
VIEWS_CHECK := $(VIEWS)_check

.PHONY: views-check
views-check:
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	status=0; \
	for view in $(foreach mode,func shift,$(foreach corner,$(SHIFT_CORNERS),$(mode):$(corner))); do \
	  mode=$${view%%:*}; corner=$${view#*:}; \
	  echo "views-check: flat timing of $$mode at $$corner"; \
	  FLAT_ODB=$(BUILD)/final.odb FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SPEF=$(VIEWS)/molasse_evm_$$corner.spef \
	    FLAT_REPORT=$(VIEWS_CHECK)/flat_$${mode}_$$corner.txt $(OPENROAD) scripts/handoff_flat.tcl \
	    > $(VIEWS_CHECK)/flat_$${mode}_$$corner.log 2>&1 || { tail -5 $(VIEWS_CHECK)/flat_$${mode}_$$corner.log; status=1; }; \
	  HANDOFF_VIEWS=$(VIEWS) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_WORK=$(VIEWS_CHECK)/$${mode}_$$corner \
	    HANDOFF_FLAT=$(VIEWS_CHECK)/flat_$${mode}_$$corner.txt sta -no_init -no_splash -exit scripts/handoff_timing.tcl \
	    | tee $(VIEWS_CHECK)/handoff_$${mode}_$$corner.log || status=1; \
	done; \
	HANDOFF_VIEWS=$(VIEWS) HANDOFF_MODE=func HANDOFF_CORNER=tt_025C_1v80 HANDOFF_WORK=$(VIEWS_CHECK)/func_tt_025C_1v80 \
	  sta -no_init -no_splash -exit scripts/handoff_timing.tcl | tee $(VIEWS_CHECK)/handoff_func_tt_025C_1v80.log || status=1; \
	echo "views-check: abstract placed and routed as a macro"; \
	ABSTRACT_LEF=$(VIEWS)/molasse_evm.lef ABSTRACT_WORK=$(VIEWS_CHECK)/abstract \
	  $(OPENROAD) scripts/abstract_check.tcl > $(VIEWS_CHECK)/abstract.log 2>&1 \
	  && grep '^abstract_check:' $(VIEWS_CHECK)/abstract.log \
	  || { grep -E '^abstract_check:|ERROR' $(VIEWS_CHECK)/abstract.log; status=1; }; \
	exit $$status

# Scan shift simulation through every chain of a placed or routed database.
# The chain files come from the stitching at placement and hold for every
# later stage of the same run.
SCAN_ODB    ?= $(BUILD)/final.odb
SCAN_CHAINS ?= $(RELEASED)/reports
SCAN_RUN    := build/scan/$(RELEASE)
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

scan-sim:
	rm -rf $(SCAN_RUN)
	mkdir -p $(SCAN_RUN)/chains
	cp $(SCAN_CHAINS)/scan_chain_*.txt $(SCAN_RUN)/chains/
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_RUN)/netlist.v $(OPENROAD) scripts/scan_netlist.tcl
	python3 scripts/scan_bench.py --chains $(SCAN_RUN)/chains --netlist $(SCAN_RUN)/netlist.v --out $(SCAN_RUN)
	verilator --binary --timing -j $(THREADS) -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	  --top-module scan_flush_tb -Mdir $(SCAN_RUN)/obj -o scan_flush \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  $(foreach sram,$(SRAMS),$(SCAN_RUN)/$(sram).v) $(SCAN_RUN)/netlist.v $(SCAN_RUN)/scan_flush_tb.sv \
	  > $(SCAN_RUN)/verilator.log 2>&1 || { tail -20 $(SCAN_RUN)/verilator.log; exit 1; }
	$(SCAN_RUN)/obj/scan_flush | tee $(SCAN_RUN)/scan_flush.log

# Scan capture simulation of each clock domain alone, at ss and ff, on a
# routed database and its extracted parasitics. Pass
# SCAN_CAPTURE_ARGS="--capture all-clocks --limit 1 --corners ff_n40C_1v95"
# for the simultaneous capture, which must fail.
SCAN_SPEF         ?= $(SIGNOFF_SPEF)
SCAN_CAPTURE      := build/scan_capture/$(RELEASE)
CAPTURE_CORNERS   := ss_100C_1v60 ff_n40C_1v95
CAPTURE_JOBS      ?= 3
SCAN_CAPTURE_ARGS ?=

scan-capture:
	rm -rf $(SCAN_CAPTURE)
	mkdir -p $(SCAN_CAPTURE)/chains $(SCAN_CAPTURE)/sta
	cp $(SCAN_CHAINS)/scan_chain_*.txt $(SCAN_CAPTURE)/chains/
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_CAPTURE)/flat.v $(OPENROAD) scripts/scan_netlist.tcl
	for corner in $(CAPTURE_CORNERS); do \
	  SDF_ODB=$(SCAN_ODB) SDF_CORNER=$$corner SDF_SPEF=$(SCAN_SPEF)/$$corner.spef SDF_FILE=$(SCAN_CAPTURE)/sta/$$corner.sdf \
	    $(OPENROAD) scripts/scan_capture_sdf.tcl || exit 1; \
	done
	python3 scripts/scan_capture_bench.py --chains $(SCAN_CAPTURE)/chains --netlist $(SCAN_CAPTURE)/flat.v \
	  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(KIT)) \
	  --sdf $(foreach corner,$(CAPTURE_CORNERS),$(corner)=$(SCAN_CAPTURE)/sta/$(corner).sdf) --out $(SCAN_CAPTURE)
	python3 scripts/scan_capture_run.py --run $(SCAN_CAPTURE) --jobs $(CAPTURE_JOBS) $(SCAN_CAPTURE_ARGS) \
	  | tee $(SCAN_CAPTURE)/scan_capture.log

# Four-state simulation of the RTL from unknown state through every reset.
# The SRAM models are copied with their messages off and their array
# declared ahead of its first use, which Icarus needs.
FOUR_STATE := build/four_state/$(RELEASE)

four-state:
	mkdir -p $(FOUR_STATE)
	for sram in $(SRAMS); do \
	  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
	      -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	      -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
	      $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$$sram.v > $(FOUR_STATE)/$$sram.v; \
	done
	iverilog -g2012 -gno-assertions -DFUNCTIONAL -DUNIT_DELAY= -s four_state_tb -o $(FOUR_STATE)/four_state.vvp \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(foreach sram,$(SRAMS),$(FOUR_STATE)/$(sram).v) \
	  $(RTL_FILES) $(SOURCE)/tb/four_state_tb.sv 2>&1 | { grep -v 'constant selects in always_' || true; }
	vvp -n $(FOUR_STATE)/four_state.vvp | tee $(FOUR_STATE)/four_state.log

# Bench runs with a random capture delay in the first stage of every
# sync_2ff, modelled by tb/sync_2ff_capture_delay.sv under SYNC_CAPTURE_DELAY.
# They are the sign-off bench's runs, the widest lane-skew sweep at four more
# seeds and zero skew at two. The last run captures every change two cycles
# late and must fail on the deskew latency.
SYNC_DELAY       := build/sync_delay/$(RELEASE)
SYNC_DELAY_BENCH := $(shell python3 -c 'import json; print(" ".join("pass:" + ",".join(word.lstrip("+") for word in run.split()) for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
SYNC_DELAY_WIDE  := test=sweep,case=guardband,skew=6031,phase=99005025
SYNC_DELAY_ZERO  := test=sweep,case=guardband,skew=0000,phase=00000000
SYNC_DELAY_RUNS  ?= $(SYNC_DELAY_BENCH) $(foreach seed,2 3 4 5,pass:$(SYNC_DELAY_WIDE),seed=$(seed)) \
                    pass:$(SYNC_DELAY_ZERO),seed=1 pass:$(SYNC_DELAY_ZERO),seed=2 \
                    fail=deskew:$(SYNC_DELAY_WIDE),sync_late_cycles=2,sync_late_percent=100
SYNC_DELAY_DEFINE ?= -DSYNC_CAPTURE_DELAY

.PHONY: sync-delay-sweep
sync-delay-sweep:
	mkdir -p $(SYNC_DELAY)
	for sram in $(SRAMS); do \
	  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
	      $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$$sram.v > $(SYNC_DELAY)/$$sram.v; \
	done
	verilator --binary --timing -j $(THREADS) $(SYNC_DELAY_DEFINE) -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -I. \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module molasse_evm_tb -Mdir $(SYNC_DELAY)/obj -o sync_delay_bench \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(foreach sram,$(SRAMS),$(SYNC_DELAY)/$(sram).v) \
	  $(subst rtl/sync_2ff.sv,tb/sync_2ff_capture_delay.sv,$(RTL_FILES)) $(SOURCE)/tb/molasse_evm_tb.sv \
	  > $(SYNC_DELAY)/verilator.log 2>&1 || { tail -20 $(SYNC_DELAY)/verilator.log; exit 1; }
	bash $(SOURCE)/tb/sync_delay_sweep.sh $(SYNC_DELAY)/obj/sync_delay_bench $(SYNC_DELAY) $(SYNC_DELAY_RUNS) \
	  | tee $(SYNC_DELAY)/sync_delay_sweep.log

# Layout picture of the README, from any stage
PICTURE_ODB ?= $(BUILD)/final.odb
picture: $(PICTURE_ODB) | $(BUILD)/reports
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(BUILD)/reports/layout_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/reports/layout_boxes.txt doc/images/layout.png

# Full sign-off from the routed database: the sign-off command in every mode
# and corner, then the project's own checks on the same layout and its
# extracted parasitics. Every check runs, and the target fails if any did.
# make signoff builds release 1.0, then signs off release 1.0 while it
# builds the release 1.1 ECO on release 1.0's final database, and then signs
# off release 1.1. Each release's log is build/signoff_RELEASE.log.
# RECORD=1.1 renews that release's rows of runs/signoff.csv.
SIGNOFF_SPEF := build/signoff/$(SIGNOFF_NAME)/parasitics
SIGNOFF_ARGS ?=
RECORD       ?=
SIGNOFF_JOBS ?= 6

.PHONY: signoff-release
signoff-release: $(VIEW_FILES) $(SIGNOFF_KIT)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(filter $(RELEASE),$(RECORD)),--record) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) gray-bus clock-report sram-pin-slew CHECK_ODB=$(BUILD)/final.odb SPEF_DIR=$(SIGNOFF_SPEF) || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_ODB=$(BUILD)/final.odb || status=1; \
	$(MAKE) scan-sim SCAN_ODB=$(BUILD)/final.odb || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status

signoff:
	$(MAKE) RELEASE=1.0 views
	status=0; \
	$(MAKE) RELEASE=1.0 signoff-release > build/signoff_1.0.log 2>&1 & released=$$!; \
	$(MAKE) RELEASE=1.1 views > build/signoff_1.1.log 2>&1 || status=1; \
	wait $$released || status=1; \
	cat build/signoff_1.0.log; \
	$(MAKE) RELEASE=1.1 signoff-release >> build/signoff_1.1.log 2>&1 || status=1; \
	cat build/signoff_1.1.log; \
	grep -h '^SIGNOFF' build/signoff_1.0.log build/signoff_1.1.log; \
	exit $$status

# Checks of every landing: the function checks of both releases side by
# side, the reference model, and release 1.0's flow through placement
CI_JOBS ?= 6
ci:
	$(MAKE) RELEASE=1.1 eco-source
	status=0; \
	$(MAKE) ci-function RELEASE=1.1 > build/ci_function_1.1.log 2>&1 & patched=$$!; \
	$(MAKE) ci-function RELEASE=1.0 || status=1; \
	wait $$patched || status=1; \
	cat build/ci_function_1.1.log; \
	$(MAKE) ci-model ci-flow || status=1; \
	exit $$status

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_$(RELEASE)

ci-model:
	for name in inband guardband tracking timing; do \
	  python3 model/molasse_model.py tests/cases/$$name || exit 1; \
	done

clean:
	rm -rf $(BUILD)

# Pin tables of the integration notes, from the final database or from any
# placed one, since the pins do not move after placement
PIN_ODB ?= $(BUILD)/final.odb

.PHONY: pin-table
pin-table: $(PIN_ODB)
	PIN_ODB=$(PIN_ODB) PIN_TABLE=doc/pin_order.rst $(OPENROAD) scripts/pin_table.tcl
