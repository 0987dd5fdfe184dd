ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= $(ROOT)/build
THREADS ?= 8
NUM_KEYERS ?= 4
PLACE_DENSITY ?= 0.60
DESIGN_FILES ?= $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP := donousa_me
CLOCK_PERIOD_PS ?= $(shell cd $(ROOT) && python3 -c 'import json; print(round(1000 * json.load(open("design.json"))["clocks"][0]["target_ns"]))')

CORNERS := slow typ fast
MODES := func shift bist
VIEWS := $(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP).v $(CORNERS:%=$(BUILD)/views/$(TOP)_%.lib) \
    $(CORNERS:%=$(BUILD)/views/$(TOP)_%.spef) $(MODES:%=$(BUILD)/views/$(TOP)_%.sdc)

export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export TOP NUM_KEYERS DESIGN_FILES CLOCK_PERIOD_PS PLACE_DENSITY

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
TIMED = /usr/bin/time -f "$@: %e s, %M kB" -a -o $(BUILD)/flow_times.txt

.PHONY: all synth floorplan pdn place cts route eco final views signoff clean FORCE
all: final views
synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan/floorplan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb
cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/eco/eco.odb
final: $(BUILD)/final/$(TOP).gds
views: $(VIEWS)

# A stage runs again when the content of its inputs or settings changes, not their dates.
define hash_inputs
	@mkdir -p $(@D)
	@cd $(ROOT) && { sha1sum $(patsubst $(ROOT)/%,%,$(filter-out FORCE,$^)); echo $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sha1: $(DESIGN_FILES:%=$(ROOT)/%) $(ROOT)/flow/synth.tcl FORCE
	$(call hash_inputs,$(NUM_KEYERS) $(CLOCK_PERIOD_PS))

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha1
	cd $(ROOT) && OUT_DIR=$(BUILD)/synth $(TIMED) yosys -c flow/synth.tcl > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }

$(BUILD)/floorplan/inputs.sha1: $(BUILD)/synth/synth.v $(ROOT)/flow/floorplan.tcl $(ROOT)/flow/kit.tcl $(ROOT)/constraints/func.sdc FORCE
	$(call hash_inputs,$(NUM_KEYERS))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha1
	cd $(ROOT) && OUT_DIR=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/synth.v \
	    $(TIMED) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }

$(BUILD)/pdn/inputs.sha1: $(BUILD)/floorplan/floorplan.odb $(ROOT)/flow/pdn.tcl $(ROOT)/flow/kit.tcl FORCE
	$(call hash_inputs,)

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha1
	cd $(ROOT) && OUT_DIR=$(BUILD)/pdn INPUT=$(BUILD)/floorplan/floorplan.odb \
	    $(TIMED) $(OPENROAD) flow/pdn.tcl > $(BUILD)/pdn/pdn.log 2>&1 \
	    || { tail -20 $(BUILD)/pdn/pdn.log; exit 1; }

$(BUILD)/place/inputs.sha1: $(BUILD)/pdn/pdn.odb $(ROOT)/flow/place.tcl $(ROOT)/flow/kit.tcl $(ROOT)/flow/timing.tcl \
    $(ROOT)/constraints/func.sdc FORCE
	$(call hash_inputs,$(THREADS) $(PLACE_DENSITY))

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha1
	cd $(ROOT) && OUT_DIR=$(BUILD)/place INPUT=$(BUILD)/pdn/pdn.odb \
	    $(TIMED) $(OPENROAD) flow/place.tcl > $(BUILD)/place/place.log 2>&1 \
	    || { tail -20 $(BUILD)/place/place.log; exit 1; }

# Each stage after placement reads the one before it, and its log and reports stay in its own folder.
define openroad_stage
	cd $(ROOT) && OUT_DIR=$(@D) INPUT=$(1) $(TIMED) $(OPENROAD) flow/$(2).tcl > $(@D)/$(2).log 2>&1 \
	    || { tail -20 $(@D)/$(2).log; exit 1; }
endef

POST_PLACE_SCRIPTS := $(ROOT)/flow/kit.tcl $(ROOT)/flow/timing.tcl $(ROOT)/constraints/func.sdc

# The clock tree and ECO stages each run an entry script that sources the step files in its own folder.
CTS_SCRIPTS := $(ROOT)/flow/cts.tcl $(sort $(wildcard $(ROOT)/flow/cts/*.tcl))

$(BUILD)/cts/inputs.sha1: $(BUILD)/place/place.odb $(CTS_SCRIPTS) $(POST_PLACE_SCRIPTS) FORCE
	$(call hash_inputs,$(THREADS))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha1
	$(call openroad_stage,$(BUILD)/place/place.odb,cts)

$(BUILD)/route/inputs.sha1: $(BUILD)/cts/cts.odb $(ROOT)/flow/route.tcl $(POST_PLACE_SCRIPTS) FORCE
	$(call hash_inputs,$(THREADS))

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha1
	$(call openroad_stage,$(BUILD)/cts/cts.odb,route)

ECO_SCRIPTS := $(ROOT)/flow/eco.tcl $(sort $(wildcard $(ROOT)/flow/eco/*.tcl))

$(BUILD)/eco/inputs.sha1: $(BUILD)/route/route.odb $(ECO_SCRIPTS) $(POST_PLACE_SCRIPTS) FORCE
	$(call hash_inputs,$(THREADS))

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha1
	$(call openroad_stage,$(BUILD)/route/route.odb,eco)

# The final database, its DEF, netlist and parasitics, and the GDS streamed from the DEF with the kit's layouts.
# The stage mends the nets that its own extraction does not join, with the ECO round's procedures.
$(BUILD)/final/inputs.sha1: $(BUILD)/eco/eco.odb $(ROOT)/flow/final.tcl $(ROOT)/flow/eco/common.tcl \
    $(ROOT)/scripts/reports/extracted_nets.py $(ROOT)/flow/stream.py $(POST_PLACE_SCRIPTS) FORCE
	$(call hash_inputs,)

$(BUILD)/final/final.odb: $(BUILD)/final/inputs.sha1
	$(call openroad_stage,$(BUILD)/eco/eco.odb,final)

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/final.odb
	cd $(ROOT) && $(TIMED) klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/final/final.def \
	    -rd gds_file=$@ -rd top=$(TOP) > $(BUILD)/final/stream.log 2>&1 || { tail -20 $(BUILD)/final/stream.log; exit 1; }

# hand-off views, each timing view in a session of its own
$(BUILD)/views/inputs.sha1: $(BUILD)/final/final.odb $(ROOT)/flow/views.tcl $(MODES:%=$(ROOT)/constraints/%.sdc) FORCE
	$(call hash_inputs,)

$(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP).v $(CORNERS:%=$(BUILD)/views/$(TOP)_%.spef) &: $(BUILD)/views/inputs.sha1
	cd $(ROOT) && OUT_DIR=$(BUILD)/views INPUT=$(BUILD)/final/final.odb VIEW=abstract $(TIMED) \
	    $(OPENROAD) flow/views.tcl > $(BUILD)/views/abstract.log 2>&1 || { tail -20 $(BUILD)/views/abstract.log; exit 1; }

$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/views/inputs.sha1
	cd $(ROOT) && OUT_DIR=$(BUILD)/views INPUT=$(BUILD)/final/final.odb VIEW=liberty CORNER=$* $(TIMED) \
	    $(OPENROAD) flow/views.tcl > $(BUILD)/views/liberty_$*.log 2>&1 || { tail -20 $(BUILD)/views/liberty_$*.log; exit 1; }

$(BUILD)/views/$(TOP)_%.sdc: $(BUILD)/views/inputs.sha1
	cd $(ROOT) && OUT_DIR=$(BUILD)/views INPUT=$(BUILD)/final/final.odb VIEW=constraints MODE=$* $(TIMED) \
	    $(OPENROAD) flow/views.tcl > $(BUILD)/views/constraints_$*.log 2>&1 || { tail -20 $(BUILD)/views/constraints_$*.log; exit 1; }

# The whole sign-off of the final layout. It takes hours, so its output goes to a log of its own and only the
# verdict is printed, and the recipe can run under nohup. SIGNOFF_FLAGS=--record writes the figures of a whole
# run to runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
signoff: all
	cd $(ROOT) && signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	    > $(BUILD)/signoff.log 2>&1; status=$$?; tail -n 1 $(BUILD)/signoff.log; exit $$status

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan pdn place cts route eco final views flow_times.txt)

FORCE:
