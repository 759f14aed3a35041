# Tangram-XBAR physical flow

LEVEL ?= xbar_slice
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

LEVELS := xbar_slice xbar_queue xbar_top
PARTITIONS := xbar_slice xbar_queue
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
STAMP := flow/lib/stamp.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)
export LEVEL THREADS FLOW_HOME PLATFORM_DIR SDC

.PHONY: all synth floorplan place cts groute route eco eco_slew finish gds abstract check-floorplan picture \
        test-floorplan-check check-targets test-targets-check libs partition-abstracts partition-level clean-level

all: place

# RTL of each level
RTL_xbar_slice := rtl/xbar_pkg.sv rtl/xbar_clock_gate.sv rtl/xbar_sram_256x128.sv \
                  $(sort $(wildcard rtl/xbar_slice*.sv))
RTL_xbar_queue := rtl/xbar_pkg.sv rtl/xbar_clock_gate.sv rtl/xbar_sram_256x64.sv \
                  rtl/xbar_regfile_64x64.sv \
                  $(sort $(wildcard rtl/xbar_queue*.sv rtl/xbar_pointer*.sv \
                                    rtl/xbar_count*.sv rtl/xbar_free*.sv))
RTL_xbar_top := $(sort $(wildcard rtl/*.sv))
RTL := $(RTL_$(LEVEL))

# Flow sources that every stage reads
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) $(sort $(wildcard flow/$(LEVEL)/*.tcl))
SDC := constraints/$(LEVEL).func.sdc

# Unpacked Liberty, shared by all levels
NLDM := $(PLATFORM_DIR)/lib/NLDM
LIB_GZ := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,\
            asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120 \
            asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122 \
            asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120 \
            asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120))
LIBS := $(addprefix build/lib/,$(addsuffix .lib,$(LIB_GZ)))

libs: $(LIBS)

build/lib/%.lib: $(NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.tmp.$$$$ && mv $@.tmp.$$$$ $@

# Synthesis
synth:
	@$(STAMP) $(BUILD)/stamps/synth -l $(LOGS)/synth.log \
	  -i design.json flow/synth/synth.tcl $(RTL) \
	  -o $(BUILD)/synth.v \
	  -- env TOP=$(LEVEL) OUT=$(BUILD)/synth.v RTL_FILES="$(RTL)" \
	     yosys -q -l $(LOGS)/synth_full.log -c flow/synth/synth.tcl

# Partition views for the top
ABSTRACTS := $(foreach level,$(PARTITIONS),build/$(level)/abstract/$(level).lef \
               build/$(level)/abstract/$(level)_ss.lib build/$(level)/abstract/$(level)_ff.lib \
               build/$(level)/abstract/$(level)_ss_clock.txt)
ifeq ($(LEVEL),xbar_top)
FLOORPLAN_VIEWS := $(ABSTRACTS)
FLOORPLAN_PRE := partition-abstracts
endif

partition-abstracts:
	@for level in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory abstract LEVEL=$$level THREADS=$(THREADS) || exit 1; \
	done

# Floorplan, taps, scan flops and power grid
floorplan: synth libs $(FLOORPLAN_PRE)
	@$(STAMP) $(BUILD)/stamps/floorplan -l $(LOGS)/2_floorplan.log \
	  -i $(BUILD)/synth.v $(SDC) flow/stages/floorplan.tcl $(FLOW_LIB) \
	     flow/scan/scan_replace.tcl $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/2_floorplan.odb \
	  -- $(OPENROAD) flow/stages/floorplan.tcl

# Global placement, scan chains, repair and legalisation
place: floorplan
	@$(STAMP) $(BUILD)/stamps/place -l $(LOGS)/3_place.log \
	  -i $(BUILD)/2_floorplan.odb $(SDC) flow/stages/place.tcl $(FLOW_LIB) \
	     flow/scan/scan_stitch.tcl $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/3_place.odb $(BUILD)/3_place.def \
	  -- $(OPENROAD) flow/stages/place.tcl

# Clock tree, repair at both corners
cts: place
	@$(STAMP) $(BUILD)/stamps/cts -l $(LOGS)/4_cts.log \
	  -i $(BUILD)/3_place.odb $(SDC) flow/stages/cts.tcl $(FLOW_LIB) $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/4_cts.odb \
	  -- $(OPENROAD) flow/stages/cts.tcl

# Global routing and repair on its parasitics
groute: cts
	@$(STAMP) $(BUILD)/stamps/groute -l $(LOGS)/5_groute.log \
	  -i $(BUILD)/4_cts.odb $(SDC) flow/stages/groute.tcl $(FLOW_LIB) $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/5_groute.odb \
	  -- $(OPENROAD) flow/stages/groute.tcl

# Detailed routing
route: groute
	@$(STAMP) $(BUILD)/stamps/route -l $(LOGS)/5_route.log \
	  -i $(BUILD)/5_groute.odb flow/stages/route.tcl $(FLOW_LIB) $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/5_route.odb \
	  -- $(OPENROAD) flow/stages/route.tcl

# Repair of the last setup and hold misses on the routed block
eco: route
	@$(STAMP) $(BUILD)/stamps/eco -l $(LOGS)/5_eco.log \
	  -i $(BUILD)/5_route.odb $(SDC) flow/stages/eco.tcl flow/stages/eco_lib.tcl flow/stages/eco_rc.tcl flow/stages/eco_vt.tcl flow/stages/eco_vt_setup.tcl $(FLOW_LIB) $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/5_eco.odb \
	  -- $(OPENROAD) flow/stages/eco.tcl

# Filler, final database, netlist and parasitics
# Buffers on the nets that the repair left over the slew limit
eco_slew: eco
	@$(STAMP) $(BUILD)/stamps/eco_slew -l $(LOGS)/5_eco_slew.log \
	  -i $(BUILD)/5_eco.odb $(SDC) flow/stages/eco_slew.tcl flow/stages/eco_lib.tcl flow/stages/eco_rc.tcl $(FLOW_LIB) $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/5_eco_slew.odb \
	  -- $(OPENROAD) flow/stages/eco_slew.tcl

finish: eco_slew
	@$(STAMP) $(BUILD)/stamps/finish -l $(LOGS)/6_finish.log \
	  -i $(BUILD)/5_eco_slew.odb $(SDC) flow/stages/finish.tcl $(FLOW_LIB) $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef \
	  -- $(OPENROAD) flow/stages/finish.tcl

# Layout stream with the cells' and partitions' layouts merged in
GDS_PARTITIONS := $(if $(filter $(LEVEL),xbar_top),$(PARTITIONS))
gds: finish
	@$(STAMP) $(BUILD)/stamps/gds -l $(LOGS)/6_gds.log \
	  -i $(BUILD)/final.def flow/stages/gds.py $(FLOORPLAN_VIEWS) \
	     $(foreach level,$(GDS_PARTITIONS),build/$(level)/final.gds) \
	  -o $(BUILD)/final.gds \
	  -- $(PYTHON_EXE) flow/stages/gds.py $(LEVEL) "$(GDS_PARTITIONS)"

# Abstract LEF and one timing view per corner, each in its own session
abstract: partition-level gds
	@$(STAMP) $(BUILD)/stamps/abstract_ss -l $(LOGS)/abstract_ss.log \
	  -i $(BUILD)/final.odb $(BUILD)/final.spef $(SDC) flow/stages/abstract.tcl $(FLOW_LIB) \
	  -o $(BUILD)/abstract/$(LEVEL)_ss.lib $(BUILD)/abstract/$(LEVEL).lef $(BUILD)/abstract/$(LEVEL)_ss_clock.txt \
	  -- env CORNER=ss $(OPENROAD) flow/stages/abstract.tcl
	@$(STAMP) $(BUILD)/stamps/abstract_ff -l $(LOGS)/abstract_ff.log \
	  -i $(BUILD)/final.odb $(BUILD)/final.spef $(SDC) flow/stages/abstract.tcl $(FLOW_LIB) \
	  -o $(BUILD)/abstract/$(LEVEL)_ff.lib \
	  -- env CORNER=ff $(OPENROAD) flow/stages/abstract.tcl
	@$(STAMP) $(BUILD)/stamps/abstract_tt -l $(LOGS)/abstract_tt.log \
	  -i $(BUILD)/final.odb $(BUILD)/final.spef $(SDC) flow/stages/abstract.tcl $(FLOW_LIB) \
	  -o $(BUILD)/abstract/$(LEVEL)_tt.lib \
	  -- env CORNER=tt $(OPENROAD) flow/stages/abstract.tcl

partition-level:
ifeq ($(filter $(LEVEL),$(PARTITIONS)),)
	@echo "abstract needs LEVEL=xbar_slice or LEVEL=xbar_queue"; exit 1
endif

# Floorplan check on the placed database
check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must catch every deliberately broken copy of the level
test-floorplan-check: place
	@bash scripts/expect_failures.sh scripts/check_floorplan.tcl \
	  $(sort $(wildcard tests/cases/floorplan_$(LEVEL)_*.tcl))

# Targets of the routed level, and the broken copies that the check must catch
check-targets: gds
	$(OPENROAD) scripts/check_targets.tcl

test-targets-check: gds
	@bash scripts/expect_failures.sh scripts/check_targets.tcl \
	  $(sort $(wildcard tests/cases/targets_$(LEVEL)_*.tcl))

# Layout picture
picture: place
	@$(STAMP) $(BUILD)/stamps/picture -l $(LOGS)/picture.log \
	  -i $(BUILD)/3_place.def scripts/picture.py $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/layout.png \
	  -- $(PYTHON_EXE) scripts/picture.py $(LEVEL)

clean-level:
	rm -rf $(BUILD)/stamps $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb $(BUILD)/3_place.def \
	       $(BUILD)/reports $(BUILD)/abstract $(LOGS)

# Reference models, sign-off groups and landing checks
.PHONY: model bench mutants early ci
model:
	$(MAKE) --no-print-directory -C model

bench:
	signoff run signoff/xbar_top.toml --only lock,design,bench -j $(THREADS) --out build/signoff_bench

mutants:
	signoff run signoff/xbar_top.toml --only mutants -j $(THREADS) --out build/signoff_mutants

early: place
	signoff run signoff/$(LEVEL).toml --early build/$(LEVEL)/3_place.odb -j $(THREADS) --out build/signoff_early/$(LEVEL)

ci:
	bash scripts/ci.sh

# Rebuild every level to GDS, sign off each, and run the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Drop revision: the patched queueing partition and the top around it, built
# on the base revision's floorplans in a work folder of their own (the
# stages in flow/drop/stages.mk). The base levels must be built first.
DROP := build/drop
DROP_WORK := $(DROP)/work
DROP_THREADS ?= 4
DROP_RTL := rtl/xbar_pkg.sv $(patsubst rtl/%,$(DROP)/src/rtl/%,$(filter-out rtl/xbar_pkg.sv,$(RTL_xbar_queue)))
DROP_MAKE = $(MAKE) --no-print-directory -C $(DROP_WORK) -f $(CURDIR)/flow/drop/stages.mk \
              LEVEL=$(LEVEL) THREADS=$(DROP_THREADS) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE)
DROP_STAGES := floorplan place cts groute route eco eco_slew finish gds abstract check-frozen test-frozen-check check-targets \
               test-targets-check
# The drop top reads the drop queue's views; DROP_TOP_PRE= skips that step
DROP_TOP_PRE ?= drop-queue-views

.PHONY: drop drop-src drop-work drop-synth drop-queue-views drop-prep-xbar_queue drop-prep-xbar_top \
        drop-prep-xbar_slice $(addprefix drop-,$(DROP_STAGES))

drop: $(if $(filter $(LEVEL),xbar_top),drop-gds,drop-abstract)

# Patched RTL. apply.sh refuses to write over an earlier copy, and the
# synthesis script reads the package from rtl/, which the patch must leave
# as it is.
drop-src:
	@$(STAMP) $(DROP)/stamps/src -l $(DROP)/logs/apply.log \
	  -i eco/drop/rtl.patch eco/drop/tb.patch eco/drop/apply.sh $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv)) \
	  -o $(patsubst rtl/%,$(DROP)/src/rtl/%,$(RTL_xbar_queue)) \
	  -- sh -c 'rm -rf $(DROP)/src && eco/drop/apply.sh $(DROP)/src && cmp rtl/xbar_pkg.sv $(DROP)/src/rtl/xbar_pkg.sv'

# Verilator build of the drop testbench on the patched sources, for the runs
# that the sign-off's bench does not make
DROP_SIM := $(DROP)/sim
DROP_SIM_JOBS ?= 2
DROP_SIM_SOURCES = $(shell python3 -c 'import json; d = json.load(open("designs/xbar_top_drop.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: drop-sim drop-wrap test-drop-wrap-check

drop-sim: drop-src
	@$(STAMP) $(DROP_SIM)/stamps/build -l $(DROP_SIM)/build.log \
	  -i scripts/build_drop_sim.sh scripts/models/asap7_models.py scripts/models/asap7_icg.v \
	     $(sort $(wildcard macros/*.v)) $(DROP_SIM_SOURCES) \
	  -o $(DROP_SIM)/obj/sim \
	  -- bash scripts/build_drop_sim.sh $(DROP_SIM) $(DROP_SIM_JOBS)

# The drop counters' wrap needs 65,536 drops, about 30 s of simulation, so
# it runs here instead of in the sign-off's bench
drop-wrap: drop-sim
	bash scripts/drop_wrap.sh $(DROP_SIM)/obj/sim +test=discard,drop_wrap

# The wrap check must fail on runs that end badly or never wrap
test-drop-wrap-check: drop-sim
	bash tests/drop_wrap/test_bad_inputs.sh $(DROP_SIM)/obj/sim

# Work folder: the repository's flow, the patched RTL, and a build folder
# whose slice is the base revision's
drop-work:
	@mkdir -p $(DROP_WORK)/build/xbar_queue $(DROP_WORK)/build/xbar_top
	@for dir in flow constraints macros scripts tests; do ln -sfn $(CURDIR)/$$dir $(DROP_WORK)/$$dir; done
	@ln -sfn ../src/rtl $(DROP_WORK)/rtl
	@ln -sfn $(CURDIR)/build $(DROP_WORK)/base
	@ln -sfn $(CURDIR)/build/lib $(DROP_WORK)/build/lib
	@ln -sfn $(CURDIR)/build/xbar_slice $(DROP_WORK)/build/xbar_slice

# Synthesis of the drop queue with the base's script, from the repository's root
drop-synth: drop-src drop-work libs
	@$(STAMP) $(DROP_WORK)/build/xbar_queue/stamps/synth -l $(DROP_WORK)/build/xbar_queue/logs/synth.log \
	  -i design.json flow/synth/synth.tcl $(DROP_RTL) \
	  -o $(DROP_WORK)/build/xbar_queue/synth.v \
	  -- env TOP=xbar_queue OUT=$(DROP_WORK)/build/xbar_queue/synth.v RTL_FILES="$(DROP_RTL)" \
	     yosys -q -l $(DROP_WORK)/build/xbar_queue/logs/synth_full.log -c flow/synth/synth.tcl

drop-queue-views:
	@$(MAKE) --no-print-directory drop-abstract LEVEL=xbar_queue DROP_THREADS=$(DROP_THREADS)

drop-prep-xbar_queue: drop-synth
drop-prep-xbar_top: drop-work libs $(DROP_TOP_PRE)
drop-prep-xbar_slice:
	@echo "the drop revision has no slice of its own; use LEVEL=xbar_queue or LEVEL=xbar_top"; exit 1

$(addprefix drop-,$(DROP_STAGES)): drop-prep-$(LEVEL)
	@$(DROP_MAKE) $(@:drop-%=%)
# Hand-off packages of both revisions, from the signed-off top databases
HANDOFF_THREADS ?= 4
.PHONY: handoff check-handoff test-handoff-check
handoff:
	THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) bash scripts/handoff.sh base .
	THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) bash scripts/handoff.sh drop $(DROP_WORK)
	@$(MAKE) --no-print-directory check-handoff

check-handoff:
	python3 scripts/check_handoff.py build/handoff/base
	python3 scripts/check_handoff.py build/handoff/drop

# The check must catch every deliberately broken copy of a package
test-handoff-check:
	@CASE_LOGS=build/handoff/base/logs CHECK_ARGS=build/handoff/base \
	  bash scripts/expect_failures.sh scripts/check_handoff.py $(sort $(wildcard tests/cases/handoff_*.py))
