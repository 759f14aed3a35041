# Drop revision stages

# The stages run in build/drop/work, where flow/, constraints/ and scripts/
# are the repository's, base/ is the repository's build folder, and build/
# holds the drop queue, the drop top, and links to the base slice and the
# unpacked Liberty. Each stage but the floorplan runs the base's own script
# with the base's inputs, stamped by content as in the Makefile.
LEVEL ?= xbar_queue
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

PARTITIONS := xbar_slice xbar_queue
ifeq ($(filter $(LEVEL),xbar_queue xbar_top),)
$(error LEVEL must be xbar_queue or xbar_top)
endif

BUILD := build/$(LEVEL)
BASE := base/$(LEVEL)
LOGS := $(BUILD)/logs
STAMP := flow/lib/stamp.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)
SDC := constraints/$(LEVEL).func.sdc
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) $(sort $(wildcard flow/$(LEVEL)/*.tcl))
export LEVEL THREADS FLOW_HOME PLATFORM_DIR SDC

.PHONY: synth export floorplan place cts groute route eco eco_slew finish gds abstract partition-level \
        check-frozen test-frozen-check check-targets test-targets-check

# Views of the partitions: the base slice's and the drop queue's
ABSTRACTS := $(foreach level,$(PARTITIONS),build/$(level)/abstract/$(level).lef \
               build/$(level)/abstract/$(level)_ss.lib build/$(level)/abstract/$(level)_ff.lib \
               build/$(level)/abstract/$(level)_ss_clock.txt)
ifeq ($(LEVEL),xbar_top)
FLOORPLAN_VIEWS := $(ABSTRACTS)
endif

# Netlist: the drop queue's comes from the Makefile's drop-synth, and the
# top's is the base top's own
ifeq ($(LEVEL),xbar_top)
synth:
	@$(STAMP) $(BUILD)/stamps/synth -l $(LOGS)/synth.log \
	  -i $(BASE)/synth.v \
	  -o $(BUILD)/synth.v \
	  -- cp $(BASE)/synth.v $(BUILD)/synth.v
else
synth:
	@test -f $(BUILD)/synth.v || { echo "== synth: missing $(BUILD)/synth.v, run make drop-synth"; exit 1; }
endif

# The base floorplan without its cells and signal nets
export:
	@$(STAMP) $(BUILD)/stamps/export -l $(LOGS)/1_export.log \
	  -i $(BASE)/2_floorplan.odb flow/drop/export_floorplan.tcl \
	  -o $(BUILD)/base_floorplan.def \
	  -- env BASE_DB=$(BASE)/2_floorplan.odb FLOORPLAN_DEF=$(BUILD)/base_floorplan.def \
	     $(OPENROAD) flow/drop/export_floorplan.tcl

# The drop netlist on that floorplan, then taps and scan flops
floorplan: synth export
	@$(STAMP) $(BUILD)/stamps/floorplan -l $(LOGS)/2_floorplan.log \
	  -i $(BUILD)/synth.v $(BUILD)/base_floorplan.def $(SDC) flow/drop/floorplan.tcl $(FLOW_LIB) \
	     flow/scan/scan_replace.tcl $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/2_floorplan.odb \
	  -- env FLOORPLAN_DEF=$(BUILD)/base_floorplan.def $(OPENROAD) flow/drop/floorplan.tcl

place: floorplan
	@$(STAMP) $(BUILD)/stamps/place -l $(LOGS)/3_place.log \
	  -i $(BUILD)/2_floorplan.odb $(SDC) flow/stages/place.tcl $(FLOW_LIB) \
	     flow/scan/scan_stitch.tcl $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/3_place.odb $(BUILD)/3_place.def \
	  -- $(OPENROAD) flow/stages/place.tcl

cts: place
	@$(STAMP) $(BUILD)/stamps/cts -l $(LOGS)/4_cts.log \
	  -i $(BUILD)/3_place.odb $(SDC) flow/stages/cts.tcl $(FLOW_LIB) $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/4_cts.odb \
	  -- $(OPENROAD) flow/stages/cts.tcl

groute: cts
	@$(STAMP) $(BUILD)/stamps/groute -l $(LOGS)/5_groute.log \
	  -i $(BUILD)/4_cts.odb $(SDC) flow/stages/groute.tcl $(FLOW_LIB) $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/5_groute.odb \
	  -- $(OPENROAD) flow/stages/groute.tcl

route: groute
	@$(STAMP) $(BUILD)/stamps/route -l $(LOGS)/5_route.log \
	  -i $(BUILD)/5_groute.odb flow/stages/route.tcl $(FLOW_LIB) $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/5_route.odb \
	  -- $(OPENROAD) flow/stages/route.tcl

eco: route
	@$(STAMP) $(BUILD)/stamps/eco -l $(LOGS)/5_eco.log \
	  -i $(BUILD)/5_route.odb $(SDC) flow/stages/eco.tcl flow/stages/eco_lib.tcl flow/stages/eco_rc.tcl flow/stages/eco_vt.tcl flow/stages/eco_vt_setup.tcl $(FLOW_LIB) $(FLOORPLAN_VIEWS) \
	  -o $(BUILD)/5_eco.odb \
	  -- $(OPENROAD) flow/stages/eco.tcl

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

GDS_PARTITIONS := $(if $(filter $(LEVEL),xbar_top),$(PARTITIONS))
gds: finish
	@$(STAMP) $(BUILD)/stamps/gds -l $(LOGS)/6_gds.log \
	  -i $(BUILD)/final.def flow/stages/gds.py $(FLOORPLAN_VIEWS) \
	     $(foreach level,$(GDS_PARTITIONS),build/$(level)/final.gds) \
	  -o $(BUILD)/final.gds \
	  -- $(PYTHON_EXE) flow/stages/gds.py $(LEVEL) "$(GDS_PARTITIONS)"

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
ifneq ($(LEVEL),xbar_queue)
	@echo "abstract needs LEVEL=xbar_queue"; exit 1
endif

# Frozen floorplan: a drop database (final by default) against the base
# floorplan, and the broken copies that the check must catch
FROZEN_STAGE ?= finish
DATABASE_floorplan := 2_floorplan
DATABASE_place := 3_place
DATABASE_cts := 4_cts
DATABASE_groute := 5_groute
DATABASE_route := 5_route
DATABASE_eco := 5_eco
DATABASE_eco_slew := 5_eco_slew
DATABASE_finish := final
FROZEN_DB := $(BUILD)/$(DATABASE_$(FROZEN_STAGE)).odb
check-frozen: $(FROZEN_STAGE)
	env BASE=$(BASE)/2_floorplan.odb DB=$(FROZEN_DB) $(OPENROAD) scripts/check_frozen_floorplan.tcl

test-frozen-check: $(FROZEN_STAGE)
	@env BASE=$(BASE)/2_floorplan.odb DB=$(FROZEN_DB) bash scripts/expect_failures.sh \
	  scripts/check_frozen_floorplan.tcl $(sort $(wildcard tests/cases/frozen_$(LEVEL)_*.tcl))

# Targets of the routed level, and the broken copies that the check must catch
check-targets: gds
	env REVISION=drop $(OPENROAD) scripts/check_targets.tcl

test-targets-check: gds
	@env REVISION=drop bash scripts/expect_failures.sh scripts/check_targets.tcl \
	  $(sort $(wildcard tests/cases/targets_$(LEVEL)_*.tcl))
