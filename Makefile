SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
export TMPDIR := /tmp

CONFIG := signoff/donousa_me.toml
SIGNOFF_CORES ?= 6
CI_DIR := build/ci
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

# the flow's keyer count, as its own Makefile resolves it
ifndef NUM_KEYERS
NUM_KEYERS := $(shell printf 'print:\n\t@echo $$(NUM_KEYERS)\n' | env -u MAKEFLAGS -u MFLAGS make -s -C flow -f Makefile -f - print)
endif
export NUM_KEYERS

.PHONY: correlation ci bench delay-line-proof clock-gate-proof place early check-floorplan check-faults signoff signoff-run own-checks scan-shift reset-xcheck bist-netlist \
    check-own-faults electromigration check-electromigration-faults clock-trunk check-trunk-faults \
    check-views check-views-faults FORCE

# A run passes on SIGNOFF PASS, OPEN or PARTIAL, as its last line states, and fails on FAIL, ERROR or no verdict.
define signoff_run
	@mkdir -p $(CI_DIR)
	signoff run $(1) -j $(SIGNOFF_CORES) $(2) 2>&1 | tee $(CI_DIR)/signoff_$@.log; \
	    tail -n 1 $(CI_DIR)/signoff_$@.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)\b'
endef

bench:
	$(call signoff_run,$(CONFIG),--only $(FUNCTION_CHECKS) --out build/signoff/function)

# the registered read port of the delay line against its former combinational form
delay-line-proof:
	tests/delay_line_proof/run.sh

# each register group behind a clock gate against the ungated RTL of release 1.2
clock-gate-proof:
	tests/clock_gate_proof/run.sh

place:
	$(MAKE) -C flow place

early:
	$(call signoff_run,$(CONFIG),--early build/place/place.odb --out build/signoff/early)

check-floorplan:
	INPUT=build/place/place.odb openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl

check-faults:
	tests/flow_faults/run.sh

# the layout that the own checks judge, and where their results go
FINAL_DIR ?= build/final
SIGNOFF_DIR ?= build/signoff/full
VIEWS_DIR ?= build/views
WORK_DIR ?= build/own_checks
DESIGN ?= design.json
REPORTS ?= build/reports

# own gate-level checks, on the final netlist where one exists, else on the placed one
NETLIST ?=

scan-shift:
	scripts/scan_shift_sim/run.sh $(NETLIST) --work $(WORK_DIR)/scan_shift

reset-xcheck:
	scripts/reset_xcheck/run.sh $(NETLIST) --work $(WORK_DIR)/reset_xcheck --design $(DESIGN)

bist-netlist:
	scripts/bist_netlist/run.sh $(NETLIST) --work $(WORK_DIR)/bist_netlist

check-own-faults:
	tests/own_checks/run.sh $(NETLIST)

own-checks: scan-shift reset-xcheck bist-netlist

# the whole sign-off
# A clean build to GDS and its views, the whole sign-off with its figures recorded in runs/signoff.csv, and the
# project's own checks on the final layout, each with its bad inputs. Every step runs and records its result.
SIGNOFF_STEPS := signoff-run timing-agreement check-timing-agreement-faults liberty-revision clock-estimate \
    check-clock-estimate-faults extracted-nets check-extracted-nets-faults scan-shift reset-xcheck bist-netlist \
    check-own-faults electromigration check-electromigration-faults clock-trunk check-trunk-faults check-views \
    check-views-faults density check-density-faults reports check-reports-faults
SIGNOFF_RESULTS := build/signoff/steps

# each step with its log and result
define run_steps
	@rm -rf $(2)
	@mkdir -p $(2)
	@for step in $(1); do \
	    log=$(2)/$$step.log; \
	    if $(MAKE) --no-print-directory $$step > $$log 2>&1; then result=passed; else result=failed; fi; \
	    verdict=$$(grep -Ev '^make(\[[0-9]+\])?: ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	    echo "$$step $$result: $${verdict:-no verdict line}"; \
	    echo $$result > $(2)/$$step.result; \
	done
endef

signoff:
	$(MAKE) -C flow all
	$(call run_steps,$(SIGNOFF_STEPS),$(SIGNOFF_RESULTS))
	@steps=$(words $(SIGNOFF_STEPS)); \
	    passed=$$(cat $(SIGNOFF_RESULTS)/*.result | grep -c '^passed'); \
	    echo "$$(( steps - passed )) of $$steps steps failed"; \
	    [ $$passed -eq $$steps ]

# Only SIGNOFF PASS is signed off, so an OPEN or PARTIAL verdict fails this step.
signoff-run:
	@mkdir -p $(dir $(SIGNOFF_DIR))
	signoff run $(CONFIG) -j 8 --out $(SIGNOFF_DIR) --record 2>&1 | tee $(SIGNOFF_DIR).log; \
	    tail -n 1 $(SIGNOFF_DIR).log | grep -Eq '^SIGNOFF PASS\b'

electromigration:
	INPUT=$(FINAL_DIR)/final.odb CURRENTS=$(SIGNOFF_DIR)/ir \
	    openroad -python -no_splash -exit scripts/electromigration/check_em.py

check-electromigration-faults:
	tests/electromigration/run.sh $(FINAL_DIR)/final.odb $(SIGNOFF_DIR)/ir

clock-trunk:
	INPUT=$(FINAL_DIR)/final.odb openroad -exit -no_init -no_splash -threads 1 scripts/check_clock_trunk.tcl

check-trunk-faults:
	tests/own_checks/trunk_fault.sh $(FINAL_DIR)/final.odb

check-views:
	python3 scripts/check_views.py $(VIEWS_DIR) --def $(FINAL_DIR)/final.def

check-views-faults:
	tests/views_faults/run.sh $(VIEWS_DIR)

# metal and Activ density of the final layout against the kit's maximum, before the chip's fill
.PHONY: density check-density-faults

density:
	$${PYTHON_EXE:-python3} scripts/density/check_density.py $(FINAL_DIR)/donousa_me.gds --report $(REPORTS)/density.txt

check-density-faults:
	tests/density/run.sh $(FINAL_DIR)/donousa_me.gds

# text reports of power, IR drop and electromigration from the whole sign-off run and the final database
.PHONY: reports check-reports-faults

reports:
	@mkdir -p $(REPORTS)
	python3 scripts/reports/power.py $(SIGNOFF_DIR) $(REPORTS)/power.txt
	python3 scripts/reports/ir_drop.py $(SIGNOFF_DIR) $(REPORTS)/ir_drop.txt
	python3 scripts/reports/power_groups.py $(SIGNOFF_DIR) $(REPORTS)/power_groups.txt
	INPUT=$(FINAL_DIR)/final.odb CURRENTS=$(SIGNOFF_DIR)/ir REPORT=$(REPORTS)/electromigration.txt \
	    openroad -python -no_splash -exit -threads 1 scripts/electromigration/check_em.py

check-reports-faults:
	tests/reports/run.sh $(SIGNOFF_DIR) $(FINAL_DIR)/final.odb

# The flow's own timing of the final layout, endpoint by endpoint in every mode, against sign-off's.
.PHONY: timing-agreement check-timing-agreement-faults

ENDPOINTS := $(REPORTS)/endpoints

timing-agreement:
	@mkdir -p $(ENDPOINTS)
	for mode in func bist shift; do \
	    INPUT=$(FINAL_DIR)/final.odb SPEF=$(FINAL_DIR) MODE=$$mode OUTPUT=$(ENDPOINTS)/$$mode.tsv \
	        openroad -exit -no_init -no_splash -threads 4 scripts/reports/endpoint_slacks.tcl \
	        > $(ENDPOINTS)/$$mode.log 2>&1 || { tail -n 5 $(ENDPOINTS)/$$mode.log; exit 1; }; \
	done
	python3 scripts/reports/timing_agreement.py $(ENDPOINTS) $(SIGNOFF_DIR)/timing --report $(REPORTS)/timing_agreement.txt

check-timing-agreement-faults:
	WORK=$(REPORTS)/agreement_bad tests/timing_agreement/run.sh $(ENDPOINTS) $(SIGNOFF_DIR)/timing

# The final layout timed with the kit's standard-cell Liberty revision 0.1.4 beside sign-off's 0.1.3, a figure
# for chips built on the newer revision, without a limit.
.PHONY: liberty-revision

KIT_CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

liberty-revision:
	@mkdir -p $(ENDPOINTS)_0_1_4
	for mode in func bist shift; do \
	    CELL_LIBERTY=$(KIT_CELL_LIBERTY) INPUT=$(FINAL_DIR)/final.odb SPEF=$(FINAL_DIR) MODE=$$mode \
	        OUTPUT=$(ENDPOINTS)_0_1_4/$$mode.tsv openroad -exit -no_init -no_splash -threads 4 \
	        scripts/reports/endpoint_slacks.tcl > $(ENDPOINTS)_0_1_4/$$mode.log 2>&1 \
	        || { tail -n 5 $(ENDPOINTS)_0_1_4/$$mode.log; exit 1; }; \
	done
	python3 scripts/reports/liberty_revision.py $(ENDPOINTS) $(ENDPOINTS)_0_1_4 --report $(REPORTS)/liberty_revision.txt

# the tree stage's estimated clock arrival of each region against the final extraction's
.PHONY: clock-estimate check-clock-estimate-faults

CTS_DIR ?= build/cts

clock-estimate:
	@mkdir -p $(REPORTS)
	python3 scripts/reports/clock_estimate.py $(CTS_DIR)/clock_arrival.txt $(FINAL_DIR)/clock_arrival.txt \
	    --report $(REPORTS)/clock_estimate.txt

check-clock-estimate-faults:
	WORK=$(REPORTS)/clock_estimate_bad tests/clock_estimate/run.sh

# the final stage's parasitics, every net whole with all its pins
.PHONY: extracted-nets check-extracted-nets-faults

extracted-nets:
	@mkdir -p $(REPORTS)
	python3 scripts/reports/extracted_nets.py --netlist $(FINAL_DIR)/final.v --report $(REPORTS)/extracted_nets.txt \
	    $(FINAL_DIR)/slow.spef $(FINAL_DIR)/typ.spef $(FINAL_DIR)/fast.spef

check-extracted-nets-faults:
	WORK=$(REPORTS)/extracted_nets_bad tests/extracted_nets/run.sh $(FINAL_DIR)

# wire resistance and capacitance per layer, fitted to the extraction of the routed layout
correlation:
	@mkdir -p build/correlation
	INPUT=build/route/route.odb OUTPUT=build/correlation/route.def \
	    openroad -exit -no_init -no_splash -threads 1 scripts/correlation/write_def.tcl
	python3 scripts/correlation/fit_layer_rc.py build/correlation/route.def build/route/typ.spef

FORCE:

# continuous integration
# Every step runs to its end and records its result, so that one failure hides no other. The benches and their
# mutants run beside the flow, the checks of the placed design follow placement, and those of revision 1 follow
# its synthesis.
CI_STEPS := bench delay-line-proof clock-gate-proof check-clock-estimate-faults place early check-floorplan check-faults \
    scan-shift reset-xcheck bist-netlist check-own-faults
AFTER_PLACE := early check-floorplan check-faults scan-shift reset-xcheck bist-netlist check-own-faults

ci:
	@rm -rf $(CI_DIR)/steps
	@mkdir -p $(CI_DIR)/steps
	@date +%s > $(CI_DIR)/steps/start
	@$(MAKE) --no-print-directory -j 4 $(CI_STEPS:%=ci-%)
	@echo "ci took $$(( $$(date +%s) - $$(cat $(CI_DIR)/steps/start) )) s"
	@passed=$$(cat $(CI_DIR)/steps/*.result | grep -c '^passed'); \
	    failed=$$(( $(words $(CI_STEPS)) - passed )); \
	    echo "$$passed passed, $$failed failed"; \
	    [ $$failed -eq 0 ]

$(AFTER_PLACE:%=ci-%): ci-place

ci-%:
	@start=$$(date +%s); \
	    log=$(CI_DIR)/steps/$*.log; \
	    needed=$(if $(filter $*,$(AFTER_PLACE)),place); \
	    if [ -n "$$needed" ] && ! grep -q '^passed' $(CI_DIR)/steps/$$needed.result; then \
	        echo "not run, since $$needed failed" > $$log; \
	        result=failed; \
	    elif $(MAKE) --no-print-directory $* > $$log 2>&1; then \
	        result=passed; \
	    else \
	        result=failed; \
	    fi; \
	    seconds=$$(( $$(date +%s) - start )); \
	    echo "$$result $$seconds" > $(CI_DIR)/steps/$*.result; \
	    echo "$* $$result in $$seconds s, log $$log"; \
	    if [ $$result = failed ]; then tail -n 20 $$log | sed 's/^/    /'; fi
