# smg_tile physical flow

BUILD ?= build/smg_tile
THREADS ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))
SDC := constraints/smg_tile.func.sdc constraints/smg_tile.shift.sdc
SETTINGS := flow/settings.tcl

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export BUILD_DIR := $(abspath $(BUILD))
export RTL_FILES := $(abspath $(RTL))
export THREADS

.PHONY: eco-sources sat-function sat-checks sat-synth sat-patch sat-route sat-repair sat-finish sat-views synth floorplan pdn place cts route eco hold hold2 finish views views-fault signoff ci-flow check-floorplan check-floorplan-fault m4-spacing m4-spacing-fault clean FORCE

synth: $(BUILD)/synth/smg_tile.v
floorplan: $(BUILD)/floorplan/smg_tile.odb
pdn: $(BUILD)/pdn/smg_tile.odb
place: $(BUILD)/place/smg_tile.odb
cts: $(BUILD)/cts/smg_tile.odb
route: $(BUILD)/route/smg_tile.odb
eco: $(BUILD)/eco/smg_tile.odb
hold: $(BUILD)/hold/smg_tile.odb
hold2: $(BUILD)/hold2/smg_tile.odb
finish: $(BUILD)/finish/smg_tile.odb
views: $(BUILD)/views/readback.txt

# A stage runs again when the content of its inputs changes. Its key holds
# one hash over the files listed, the previous checkpoint among them, and is
# rewritten only when that hash differs. The scratch file has the shell's
# number, since the sign-off target runs two makes side by side.
define key
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1 | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(BUILD)/synth/key: flow/synth.tcl $(SETTINGS) $(RTL) FORCE
	$(key)
$(BUILD)/synth/smg_tile.v: $(BUILD)/synth/key
	$(YOSYS) -c flow/synth.tcl > $(@D)/synth.log

$(BUILD)/floorplan/key: flow/floorplan.tcl $(SETTINGS) $(SDC) $(BUILD)/synth/smg_tile.v FORCE
	$(key)
$(BUILD)/floorplan/smg_tile.odb: $(BUILD)/floorplan/key
	$(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log

$(BUILD)/pdn/key: flow/pdn.tcl $(SETTINGS) $(BUILD)/floorplan/smg_tile.odb FORCE
	$(key)
$(BUILD)/pdn/smg_tile.odb: $(BUILD)/pdn/key
	$(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log

$(BUILD)/place/key: flow/place.tcl flow/scan.tcl flow/ring.tcl $(SETTINGS) $(SDC) $(BUILD)/pdn/smg_tile.odb FORCE
	$(key)
$(BUILD)/place/smg_tile.odb: $(BUILD)/place/key
	$(OPENROAD) flow/place.tcl > $(@D)/place.log

$(BUILD)/cts/key: flow/cts.tcl flow/scan.tcl flow/chains.tcl flow/balance.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(BUILD)/place/smg_tile.odb FORCE
	$(key)
$(BUILD)/cts/smg_tile.odb: $(BUILD)/cts/key
	$(OPENROAD) flow/cts.tcl > $(@D)/cts.log

$(BUILD)/route/key: flow/route.tcl flow/reports.tcl flow/stubs.tcl $(SETTINGS) $(SDC) $(BUILD)/cts/smg_tile.odb FORCE
	$(key)
$(BUILD)/route/smg_tile.odb: $(BUILD)/route/key
	$(OPENROAD) flow/route.tcl > $(@D)/route.log

$(BUILD)/eco/key: flow/eco.tcl flow/retry.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(BUILD)/route/smg_tile.odb FORCE
	$(key)
$(BUILD)/eco/smg_tile.odb: $(BUILD)/eco/key
	$(OPENROAD) flow/eco.tcl > $(@D)/eco.log

$(BUILD)/hold/key: flow/hold.tcl flow/retry.tcl flow/reports.tcl flow/scan.tcl $(SETTINGS) $(SDC) $(BUILD)/eco/smg_tile.odb FORCE
	$(key)
$(BUILD)/hold/smg_tile.odb: $(BUILD)/hold/key
	$(OPENROAD) flow/hold.tcl > $(@D)/hold.log

$(BUILD)/hold2/key: flow/hold.tcl flow/retry.tcl flow/reports.tcl flow/scan.tcl $(SETTINGS) $(SDC) $(BUILD)/hold/smg_tile.odb FORCE
	$(key)
$(BUILD)/hold2/smg_tile.odb: $(BUILD)/hold2/key
	HOLD_INPUT=hold HOLD_STAGE=hold2 $(OPENROAD) flow/hold.tcl > $(@D)/hold.log

$(BUILD)/finish/key: flow/finish.tcl flow/stubs.tcl flow/gds.py flow/routed_image.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(BUILD)/hold2/smg_tile.odb FORCE
	$(key)
$(BUILD)/finish/smg_tile.odb: $(BUILD)/finish/key
	$(OPENROAD) flow/finish.tcl > $(@D)/finish.log

# Hand-off views of the final database, read back at every corner. A trial
# on a placed database copied into $(BUILD)/finish, with make -o on that
# file, needs VIEWS_ESTIMATE=1 to take the SPEF from the placement estimate.
$(BUILD)/finish/smg_tile.gds: $(BUILD)/finish/smg_tile.odb
$(BUILD)/finish/smg_tile.spef: $(BUILD)/finish/smg_tile.odb

$(BUILD)/views/key: flow/views.tcl flow/views_check.tcl $(SETTINGS) $(SDC) $(BUILD)/finish/smg_tile.odb $(BUILD)/finish/smg_tile.gds FORCE
	$(key)
$(BUILD)/views/readback.txt: $(BUILD)/views/key
	$(OPENROAD) flow/views.tcl > $(@D)/views.log
	$(OPENROAD) flow/views_check.tcl > $(@D)/check.log

# The read-back once more on a copy of the views with the SS Liberty cut
# short, where it must fail
views-fault: $(BUILD)/views/readback.txt
	@rm -rf $(BUILD)/fault/views
	@mkdir -p $(BUILD)/fault/views
	@for file in $(BUILD)/views/*; do \
	  case $$(basename $$file) in check|readback.txt|*.log) ;; *) ln -s $$(realpath $$file) $(BUILD)/fault/views/ ;; esac; \
	done
	@rm $(BUILD)/fault/views/smg_tile_ss.lib
	@head -c $$(($$(stat -c %s $(BUILD)/views/smg_tile_ss.lib) / 2)) $(BUILD)/views/smg_tile_ss.lib > $(BUILD)/fault/views/smg_tile_ss.lib
	@if VIEWS_DIR=$(BUILD)/fault/views $(OPENROAD) flow/views_check.tcl > $(BUILD)/fault/views_check.log 2>&1; then \
	  echo "views check passed a truncated Liberty"; exit 1; \
	else grep -h "VIEWS FAIL smg_tile_ss.lib" $(BUILD)/fault/views_check.log; fi

# Through global placement, failing on unconstrained endpoints, SDC names
# that match nothing, illegal macros and unconnected supply pins
ci-flow: $(BUILD)/ci/smg_tile.odb

$(BUILD)/ci/key: flow/ci.tcl flow/scan.tcl flow/ring.tcl $(SETTINGS) $(SDC) $(BUILD)/pdn/smg_tile.odb FORCE
	$(key)
$(BUILD)/ci/smg_tile.odb: $(BUILD)/ci/key
	$(OPENROAD) flow/ci.tcl > $(@D)/ci.log
	@! grep -E '\[WARNING STA-[0-9]+\].*(not found|matched nothing)' $(@D)/ci.log

# Floorplan and scan targets on the placed design, and once on a copy with a
# mirrored register file, where the check must fail
CHECKED ?= $(BUILD)/place/smg_tile.odb

check-floorplan: $(CHECKED)
	CHECK_ODB=$(CHECKED) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fault: $(CHECKED)
	@mkdir -p $(BUILD)/fault
	$(OPENROAD) <(echo 'read_db $(CHECKED)'; \
	  echo 'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getName] eq "fakeregfile_64x64"} { $$inst setPlacementStatus PLACED; $$inst setOrient MY; break } }'; \
	  echo 'write_db $(BUILD)/fault/smg_tile.odb') > $(BUILD)/fault/fault.log
	@if CHECK_ODB=$(BUILD)/fault/smg_tile.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/fault/check.log; then \
	  echo "check_floorplan passed a mirrored register file"; exit 1; \
	else grep -h FAIL $(BUILD)/fault/check.log; fi

# Targets that signoff does not measure, and once on a copy with a bank
# register moved out of its fence, where the check must fail
check-targets: $(CHECKED)
	CHECK_ODB=$(CHECKED) $(OPENROAD) scripts/check_targets.tcl

check-targets-fault: $(CHECKED)
	@mkdir -p $(BUILD)/fault
	$(OPENROAD) <(echo 'read_db $(CHECKED)'; \
	  echo 'foreach inst [[ord::get_db_block] getInsts] { if {[string match u_window_rf.u_bank_0.* [$$inst getName]] && [string match SDFH* [[$$inst getMaster] getName]]} { $$inst setLocation 0 0; break } }'; \
	  echo 'write_db $(BUILD)/fault/targets.odb') > $(BUILD)/fault/targets.log
	@if CHECK_ODB=$(BUILD)/fault/targets.odb $(OPENROAD) scripts/check_targets.tcl > $(BUILD)/fault/targets_check.log; then \
	  echo "check_targets passed a bank register outside its fence"; exit 1; \
	else grep -h "FAIL bank_0" $(BUILD)/fault/targets_check.log; fi

# Scan shift simulation of the final netlist, and once on a copy with two
# SI nets swapped, where it must fail
scan-sim: $(BUILD)/finish/smg_tile.odb
	BUILD=$(BUILD) scripts/scan_shift.sh

scan-sim-fault: $(BUILD)/finish/smg_tile.odb
	BUILD=$(BUILD) scripts/scan_shift_fault.sh

# M4 horizontal spacing over the whole GDS, in place of signoff's M4.S.2,
# which also counts the SRAM abstracts' own pins and stripes; and once on a
# copy with two wires 24 nm apart, where it must fail
PYTHON ?= $(or $(PYTHON_EXE),python3)

m4-spacing: $(BUILD)/finish/smg_tile.gds
	$(PYTHON) scripts/check_m4_spacing.py $<

m4-spacing-fault: $(BUILD)/finish/smg_tile.gds
	@mkdir -p $(BUILD)/fault
	$(PYTHON) tests/faults/plant_m4_spacing.py $< $(BUILD)/fault/m4_spacing.gds
	@if $(PYTHON) scripts/check_m4_spacing.py $(BUILD)/fault/m4_spacing.gds > $(BUILD)/fault/m4_spacing.log; then \
	  echo "M4 spacing check passed two wires 24 nm apart"; exit 1; \
	else grep -h "M4 SPACING FAIL" $(BUILD)/fault/m4_spacing.log; fi

# Release 1.2: the saturation count as a functional ECO on release 1.1's
# final database. The patches in eco/ are applied to a copy of the sources.
SAT_BUILD ?= build/smg_tile_sat
SAT_SRC := $(SAT_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/xcheck/*.sv tests/scan/*.sv))

eco-sources: $(SAT_SRC)/ready

$(SAT_SRC)/key: $(ECO_PATCHES) $(ECO_INPUTS) FORCE
	$(key)
$(SAT_SRC)/ready: $(SAT_SRC)/key
	rm -rf $(SAT_SRC)/rtl $(SAT_SRC)/tb $(SAT_SRC)/model $(SAT_SRC)/tests
	mkdir -p $(SAT_SRC)/tests
	cp -r rtl tb model $(SAT_SRC)/
	cp -r tests/xcheck tests/scan $(SAT_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(SAT_SRC) < $$patch || exit 1; done
	touch $@

SAT_RTL := $(addprefix $(SAT_SRC)/,$(RTL))
$(SAT_RTL): $(SAT_SRC)/ready ;
$(BUILD)/cts/scan_chains.txt: $(BUILD)/cts/smg_tile.odb ;

# The ECO stages run at eight threads whatever THREADS the release takes,
# since detailed routing repeats exactly only at one thread count, and the
# first ECO run found its routing retries at eight
SAT_THREADS := 8
SAT_ENV = BUILD_DIR=$(abspath $(SAT_BUILD)) THREADS=$(SAT_THREADS)
SAT_OPENROAD := openroad -no_init -no_splash -threads $(SAT_THREADS) -exit

sat-synth: $(SAT_BUILD)/synth/smg_tile.v
sat-patch: $(SAT_BUILD)/sat_patch/smg_tile.odb
sat-route: $(SAT_BUILD)/sat_route/smg_tile.odb
sat-repair: $(SAT_BUILD)/sat_repair/smg_tile.odb
sat-finish: $(SAT_BUILD)/finish/smg_tile.odb
sat-views: $(SAT_BUILD)/views/readback.txt

$(SAT_BUILD)/synth/key: flow/synth.tcl $(SETTINGS) $(SAT_RTL) FORCE
	$(key)
$(SAT_BUILD)/synth/smg_tile.v: $(SAT_BUILD)/synth/key
	$(SAT_ENV) RTL_FILES="$(abspath $(SAT_RTL))" $(YOSYS) -c flow/synth.tcl > $(@D)/synth.log

# Cell functions for the functional match of nets, from the slow corner's
# Liberty of both threshold voltages that synthesis maps to
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MATCH_LIBERTY = $(wildcard $(foreach vt,L SL,$(foreach kind,AO INVBUF OA SIMPLE,$(LIBERTY_DIR)/asap7sc7p5t_$(kind)_$(vt)VT_SS_nldm_2*.lib.gz) $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib))

# The patch starts from release 1.1's final database, its synthesized
# netlist and its scan chains
$(SAT_BUILD)/sat_patch/key: flow/sat_match.py flow/sat_prove.py flow/sat_cones.tcl flow/sat_slack.tcl flow/sat_patch.tcl flow/sat_common.tcl flow/scan.tcl flow/stubs.tcl flow/retry.tcl flow/reports.tcl $(SETTINGS) $(SDC) \
    $(SAT_BUILD)/synth/smg_tile.v $(BUILD)/synth/smg_tile.v $(BUILD)/finish/smg_tile.odb $(BUILD)/finish/smg_tile.spef $(BUILD)/cts/scan_chains.txt FORCE
	$(key)
$(SAT_BUILD)/sat_patch/smg_tile.odb: $(SAT_BUILD)/sat_patch/key
	python3 flow/sat_match.py $(BUILD)/synth/smg_tile.v $(SAT_BUILD)/synth/smg_tile.v $(@D)/match.txt $(MATCH_LIBERTY) > $(@D)/match.log
	rm -f $(@D)/refuted.txt $(@D)/prove.log
	for round in 1 2 3 4 5 6 7 8; do \
	  $(SAT_ENV) SAT_MATCH=$(abspath $(@D)/match.txt) SAT_NETLIST=$(abspath $(SAT_BUILD)/synth/smg_tile.v) RELEASE_NETLIST=$(abspath $(BUILD)/synth/smg_tile.v) \
	    $(SAT_OPENROAD) flow/sat_cones.tcl > $(@D)/cones.log || exit 1; \
	  echo "round $$round" >> $(@D)/prove.log; \
	  THREADS=$(SAT_THREADS) python3 flow/sat_prove.py $(BUILD)/synth/smg_tile.v $(SAT_BUILD)/synth/smg_tile.v $(@D)/cones.tcl $(@D)/match.txt \
	    $(@D)/refuted.txt $(@D)/prove $(MATCH_LIBERTY) >> $(@D)/prove.log; status=$$?; \
	  if [ $$status = 0 ]; then break; fi; \
	  if [ $$status != 3 ] || [ $$round = 8 ]; then echo "ECO match: proof did not settle, see $(@D)/prove.log"; exit 1; fi; \
	done
	$(SAT_ENV) RELEASE_ODB=$(abspath $(BUILD)/finish/smg_tile.odb) RELEASE_SPEF=$(abspath $(BUILD)/finish/smg_tile.spef) \
	  $(SAT_OPENROAD) flow/sat_slack.tcl > $(@D)/slack.log
	$(SAT_ENV) RELEASE_ODB=$(abspath $(BUILD)/finish/smg_tile.odb) RELEASE_CHAINS=$(abspath $(BUILD)/cts/scan_chains.txt) \
	  RELEASE_SLACK=$(abspath $(@D)/release_slack.txt) $(SAT_OPENROAD) flow/sat_patch.tcl > $(@D)/patch.log

$(SAT_BUILD)/sat_route/key: flow/sat_route.tcl flow/sat_common.tcl flow/retry.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(SAT_BUILD)/sat_patch/smg_tile.odb FORCE
	$(key)
$(SAT_BUILD)/sat_route/smg_tile.odb: $(SAT_BUILD)/sat_route/key
	$(SAT_ENV) $(SAT_OPENROAD) flow/sat_route.tcl > $(@D)/route.log

$(SAT_BUILD)/sat_repair/key: flow/sat_repair.tcl flow/scan.tcl flow/sat_common.tcl flow/retry.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(SAT_BUILD)/sat_route/smg_tile.odb FORCE
	$(key)
$(SAT_BUILD)/sat_repair/smg_tile.odb: $(SAT_BUILD)/sat_repair/key
	$(SAT_ENV) $(SAT_OPENROAD) flow/sat_repair.tcl > $(@D)/repair.log

$(SAT_BUILD)/finish/key: flow/finish.tcl flow/stubs.tcl flow/gds.py flow/routed_image.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(SAT_BUILD)/sat_repair/smg_tile.odb FORCE
	$(key)
$(SAT_BUILD)/finish/smg_tile.odb: $(SAT_BUILD)/finish/key
	$(SAT_ENV) FINISH_INPUT=sat_repair $(SAT_OPENROAD) flow/finish.tcl > $(@D)/finish.log
$(SAT_BUILD)/finish/smg_tile.gds: $(SAT_BUILD)/finish/smg_tile.odb

$(SAT_BUILD)/views/key: flow/views.tcl flow/views_check.tcl $(SETTINGS) $(SDC) $(SAT_BUILD)/finish/smg_tile.odb $(SAT_BUILD)/finish/smg_tile.gds FORCE
	$(key)
$(SAT_BUILD)/views/readback.txt: $(SAT_BUILD)/views/key
	$(SAT_ENV) $(SAT_OPENROAD) flow/views.tcl > $(@D)/views.log
	$(SAT_ENV) $(SAT_OPENROAD) flow/views_check.tcl > $(@D)/check.log

# The test command of every landing
SIGNOFF_CONFIG := signoff/smg_tile.toml

ci: model-test xcheck function ci-flow early sat-function
	$(MAKE) check-floorplan check-floorplan-fault CHECKED=$(BUILD)/ci/smg_tile.odb

model-test:
	python3 -m pytest -q model

xcheck:
	BUILD=$(BUILD) scripts/xcheck.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

# Release 1.2's model, reset check and function checks on the patched sources
sat-function: $(SAT_SRC)/ready
	python3 -m pytest -q $(SAT_SRC)/model
	BUILD=$(SAT_BUILD) DESIGN=eco/smg_tile_sat.json BENCH_DIR=$(SAT_SRC)/tests/xcheck scripts/xcheck.sh
	signoff run $(SAT_CONFIG) --only lock,design,bench,coverage,mutants --out $(SAT_BUILD)/signoff-function

early: $(BUILD)/ci/smg_tile.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/ci/smg_tile.odb --out $(BUILD)/signoff-early

# Our own checks on release 1.2's database, patched RTL and chains
SAT_CHECK_ENV = BUILD=$(SAT_BUILD) CHAINS=$(abspath $(SAT_BUILD)/sat_patch/scan_chains.txt)

sat-checks: $(SAT_BUILD)/finish/smg_tile.odb $(SAT_SRC)/ready
	status=0; \
	BUILD=$(SAT_BUILD) DESIGN=eco/smg_tile_sat.json BENCH_DIR=$(SAT_SRC)/tests/xcheck scripts/xcheck.sh || status=1; \
	$(SAT_CHECK_ENV) scripts/scan_shift.sh || status=1; \
	$(SAT_CHECK_ENV) scripts/scan_shift_fault.sh || status=1; \
	$(PYTHON) scripts/check_m4_spacing.py $(SAT_BUILD)/finish/smg_tile.gds || status=1; \
	CHECK_ODB=$(SAT_BUILD)/finish/smg_tile.odb $(OPENROAD) scripts/check_targets.tcl || status=1; \
	CHECK_ODB=$(SAT_BUILD)/finish/smg_tile.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Every stage from a clean checkout to GDS, release 1.1 and then the ECO of
# release 1.2 on its database, the whole sign-off of both in both modes,
# the hand-off views, and our own checks. Not part of CI: it takes hours.
# Each sign-off run goes on beside the views and our own checks, and every
# one of them runs even when another fails. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv in the same run, after a change that moves the main
# figures.
SAT_CONFIG := signoff/smg_tile_sat.toml

signoff: $(BUILD)/finish/smg_tile.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff > $(BUILD)/signoff.log 2>&1 & run=$$!; \
	mkdir -p $(SAT_BUILD); \
	$(MAKE) sat-finish > $(SAT_BUILD)/stages.log 2>&1 & stages=$$!; \
	status=0; \
	$(MAKE) views views-fault || status=1; \
	$(MAKE) xcheck scan-sim scan-sim-fault m4-spacing m4-spacing-fault || status=1; \
	$(MAKE) check-targets check-targets-fault check-floorplan check-floorplan-fault CHECKED=$(BUILD)/finish/smg_tile.odb || status=1; \
	wait $$stages || { status=1; echo "ECO stages failed: see $(SAT_BUILD)/stages.log"; }; \
	signoff run $(SAT_CONFIG) $(SAT_SIGNOFF_FLAGS) --out $(SAT_BUILD)/signoff > $(SAT_BUILD)/signoff.log 2>&1 & sat_run=$$!; \
	$(MAKE) sat-views sat-checks || status=1; \
	wait $$run; \
	wait $$sat_run; \
	tail -1 $(BUILD)/signoff.log; \
	tail -1 $(SAT_BUILD)/signoff.log; \
	if [ $$status != 0 ]; then echo "an own check failed"; exit 1; fi; \
	grep -q -E '^SIGNOFF (PASS|OPEN)' <(tail -1 $(BUILD)/signoff.log) && \
	grep -q -E '^SIGNOFF (PASS|OPEN)' <(tail -1 $(SAT_BUILD)/signoff.log)

clean:
	rm -rf $(BUILD)
