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

.PHONY: status-sources status-function status-checks status-m4-fault status-synth status-patch status-route status-finish status-views synth floorplan pdn place cts route eco hold hold2 finish views views-fault signoff ci-flow check-floorplan check-floorplan-fault m4-spacing m4-spacing-fault clean FORCE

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

# M4 horizontal spacing over the whole GDS, wires and pins, in place of
# signoff's M4.S.2, which also counts pairs inside the SRAM abstracts; and
# once on a copy with two wires 24 nm apart and once on a copy with a wire
# 24 nm from a pin, where it must fail
PYTHON ?= $(or $(PYTHON_EXE),python3)

define m4_fault
	@mkdir -p $(2)
	@for kind in wires pin; do \
	  $(PYTHON) tests/faults/plant_m4_spacing.py $(1) $(2)/m4_spacing_$$kind.gds $$kind || exit 1; \
	  if $(PYTHON) scripts/check_m4_spacing.py $(2)/m4_spacing_$$kind.gds > $(2)/m4_spacing_$$kind.log; then \
	    echo "M4 spacing check passed a planted fault ($$kind)"; exit 1; \
	  else grep -h "M4 SPACING FAIL" $(2)/m4_spacing_$$kind.log; fi; \
	done
endef

m4-spacing: $(BUILD)/finish/smg_tile.gds
	$(PYTHON) scripts/check_m4_spacing.py $<

m4-spacing-fault: $(BUILD)/finish/smg_tile.gds
	$(call m4_fault,$<,$(BUILD)/fault)

# Release 1.1.1: the status beat's mend and the wiring repair beside pins,
# as an ECO on release 1.1's final database. The patches in eco/status/
# are applied to a copy of the sources.
STATUS_BUILD ?= build/smg_tile_status
STATUS_SRC := $(STATUS_BUILD)/src
STATUS_PATCHES := $(sort $(wildcard eco/status/*.patch))
STATUS_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tests/xcheck/*.sv tests/scan/*.sv))

status-sources: $(STATUS_SRC)/ready

$(STATUS_SRC)/key: $(STATUS_PATCHES) $(STATUS_INPUTS) FORCE
	$(key)
$(STATUS_SRC)/ready: $(STATUS_SRC)/key
	rm -rf $(STATUS_SRC)/rtl $(STATUS_SRC)/tb $(STATUS_SRC)/tests
	mkdir -p $(STATUS_SRC)/tests
	cp -r rtl tb $(STATUS_SRC)/
	cp -r tests/xcheck tests/scan $(STATUS_SRC)/tests/
	for patch in $(STATUS_PATCHES); do patch -p1 -s -d $(STATUS_SRC) < $$patch || exit 1; done
	touch $@

STATUS_RTL := $(addprefix $(STATUS_SRC)/,$(RTL))
$(STATUS_RTL): $(STATUS_SRC)/ready ;

# The ECO stages run at eight threads whatever THREADS the release takes,
# since detailed routing repeats exactly only at one thread count
STATUS_THREADS := 8
STATUS_ENV = BUILD_DIR=$(abspath $(STATUS_BUILD)) THREADS=$(STATUS_THREADS)
STATUS_OPENROAD := openroad -no_init -no_splash -threads $(STATUS_THREADS) -exit

status-synth: $(STATUS_BUILD)/synth/smg_tile.v
status-patch: $(STATUS_BUILD)/status_patch/smg_tile.odb
status-route: $(STATUS_BUILD)/status_route/smg_tile.odb
status-finish: $(STATUS_BUILD)/finish/smg_tile.odb
status-views: $(STATUS_BUILD)/views/readback.txt

# The patched RTL's own netlist, which the equivalence check compares
# with the ECO's database
$(STATUS_BUILD)/synth/key: flow/synth.tcl $(SETTINGS) $(STATUS_RTL) FORCE
	$(key)
$(STATUS_BUILD)/synth/smg_tile.v: $(STATUS_BUILD)/synth/key
	$(STATUS_ENV) RTL_FILES="$(abspath $(STATUS_RTL))" $(YOSYS) -c flow/synth.tcl > $(@D)/synth.log

$(STATUS_BUILD)/status_patch/key: flow/status_patch.tcl flow/eco_common.tcl flow/stubs.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(BUILD)/finish/smg_tile.odb $(BUILD)/finish/smg_tile.spef FORCE
	$(key)
$(STATUS_BUILD)/status_patch/smg_tile.odb: $(STATUS_BUILD)/status_patch/key
	$(STATUS_ENV) RELEASE_ODB=$(abspath $(BUILD)/finish/smg_tile.odb) RELEASE_SPEF=$(abspath $(BUILD)/finish/smg_tile.spef) \
	  $(STATUS_OPENROAD) flow/status_patch.tcl > $(@D)/patch.log

$(STATUS_BUILD)/status_route/key: flow/status_route.tcl flow/eco_common.tcl flow/retry.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(STATUS_BUILD)/status_patch/smg_tile.odb FORCE
	$(key)
$(STATUS_BUILD)/status_route/smg_tile.odb: $(STATUS_BUILD)/status_route/key
	$(STATUS_ENV) $(STATUS_OPENROAD) flow/status_route.tcl > $(@D)/route.log

$(STATUS_BUILD)/finish/key: flow/finish.tcl flow/stubs.tcl flow/gds.py flow/routed_image.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(STATUS_BUILD)/status_route/smg_tile.odb FORCE
	$(key)
$(STATUS_BUILD)/finish/smg_tile.odb: $(STATUS_BUILD)/finish/key
	$(STATUS_ENV) FINISH_INPUT=status_route $(STATUS_OPENROAD) flow/finish.tcl > $(@D)/finish.log
$(STATUS_BUILD)/finish/smg_tile.gds: $(STATUS_BUILD)/finish/smg_tile.odb

$(STATUS_BUILD)/views/key: flow/views.tcl flow/views_check.tcl $(SETTINGS) $(SDC) $(STATUS_BUILD)/finish/smg_tile.odb $(STATUS_BUILD)/finish/smg_tile.gds FORCE
	$(key)
$(STATUS_BUILD)/views/readback.txt: $(STATUS_BUILD)/views/key
	$(STATUS_ENV) $(STATUS_OPENROAD) flow/views.tcl > $(@D)/views.log
	$(STATUS_ENV) $(STATUS_OPENROAD) flow/views_check.tcl > $(@D)/check.log

# The test command of every landing
SIGNOFF_CONFIG := signoff/smg_tile.toml
STATUS_CONFIG := signoff/smg_tile_status.toml

ci: model-test xcheck function ci-flow early status-function
	$(MAKE) check-floorplan check-floorplan-fault CHECKED=$(BUILD)/ci/smg_tile.odb

model-test:
	python3 -m pytest -q model

xcheck:
	BUILD=$(BUILD) scripts/xcheck.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

# Release 1.1.1's reset check and function checks on the patched sources
status-function: $(STATUS_SRC)/ready
	BUILD=$(STATUS_BUILD) DESIGN=eco/smg_tile_status.json BENCH_DIR=$(STATUS_SRC)/tests/xcheck scripts/xcheck.sh
	signoff run $(STATUS_CONFIG) --only lock,design,bench,coverage,mutants --out $(STATUS_BUILD)/signoff-function

early: $(BUILD)/ci/smg_tile.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/ci/smg_tile.odb --out $(BUILD)/signoff-early

# Our own checks on release 1.1.1's database and patched RTL. The ECO adds
# no flip-flop, so the release's chains hold.
STATUS_CHECK_ENV = BUILD=$(STATUS_BUILD) CHAINS=$(abspath $(BUILD)/cts/scan_chains.txt)

status-checks: $(STATUS_BUILD)/finish/smg_tile.odb $(STATUS_SRC)/ready
	status=0; \
	BUILD=$(STATUS_BUILD) DESIGN=eco/smg_tile_status.json BENCH_DIR=$(STATUS_SRC)/tests/xcheck scripts/xcheck.sh || status=1; \
	$(STATUS_CHECK_ENV) scripts/scan_shift.sh || status=1; \
	$(STATUS_CHECK_ENV) scripts/scan_shift_fault.sh || status=1; \
	$(PYTHON) scripts/check_m4_spacing.py $(STATUS_BUILD)/finish/smg_tile.gds || status=1; \
	$(MAKE) status-m4-fault || status=1; \
	CHECK_ODB=$(STATUS_BUILD)/finish/smg_tile.odb $(OPENROAD) scripts/check_targets.tcl || status=1; \
	CHECK_ODB=$(STATUS_BUILD)/finish/smg_tile.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

status-m4-fault: $(STATUS_BUILD)/finish/smg_tile.gds
	$(call m4_fault,$<,$(STATUS_BUILD)/fault)

# Every stage from a clean checkout to GDS, release 1.1 and then the ECO of
# release 1.1.1 on its database, the whole sign-off of both in both modes,
# the hand-off views, and our own checks. Not part of CI: it takes hours.
# Each sign-off run goes on beside the views and our own checks, and every
# one of them runs even when another fails. SIGNOFF_FLAGS=--record and
# STATUS_SIGNOFF_FLAGS=--record renew runs/signoff.csv in the same run,
# after a change that moves the main figures.
signoff: $(BUILD)/finish/smg_tile.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff > $(BUILD)/signoff.log 2>&1 & run=$$!; \
	mkdir -p $(STATUS_BUILD); \
	$(MAKE) status-finish status-synth > $(STATUS_BUILD)/stages.log 2>&1 & stages=$$!; \
	status=0; \
	$(MAKE) views views-fault || status=1; \
	$(MAKE) xcheck scan-sim scan-sim-fault m4-spacing m4-spacing-fault || status=1; \
	$(MAKE) check-targets check-targets-fault check-floorplan check-floorplan-fault CHECKED=$(BUILD)/finish/smg_tile.odb || status=1; \
	wait $$stages || { status=1; echo "ECO stages failed: see $(STATUS_BUILD)/stages.log"; }; \
	signoff run $(STATUS_CONFIG) $(STATUS_SIGNOFF_FLAGS) --out $(STATUS_BUILD)/signoff > $(STATUS_BUILD)/signoff.log 2>&1 & status_run=$$!; \
	$(MAKE) status-views status-checks || status=1; \
	wait $$run; \
	wait $$status_run; \
	tail -1 $(BUILD)/signoff.log; \
	tail -1 $(STATUS_BUILD)/signoff.log; \
	if [ $$status != 0 ]; then echo "an own check failed"; exit 1; fi; \
	grep -q -E '^SIGNOFF (PASS|OPEN)' <(tail -1 $(BUILD)/signoff.log) && \
	grep -q -E '^SIGNOFF (PASS|OPEN)' <(tail -1 $(STATUS_BUILD)/signoff.log)

clean:
	rm -rf $(BUILD)
