DESIGN := dundalk_kpr
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
export BUILD_DIR RTL_FILES

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: synth scan floorplan pdn place check ci FORCE

synth: $(BUILD_DIR)/1_synth.odb
scan: $(BUILD_DIR)/2_scan.odb
floorplan: $(BUILD_DIR)/3_floorplan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb

check: $(BUILD_DIR)/5_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $<

# continuous integration: sources, bench and mutants, then the flow through placement with its own checks
ci: workdir-selftest test-resets-selftest
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) a1-sources kit-update
	@mkdir -p build/ci_a1
	sed -z -e 's|,\n    "build/$(DESIGN)_a1/crossings.toml"\]|]|' signoff/$(DESIGN)_a1.toml > build/ci_a1/$(DESIGN)_a1.toml
	! grep -q crossings.toml build/ci_a1/$(DESIGN)_a1.toml
	signoff run build/ci_a1/$(DESIGN)_a1.toml --only bench,coverage,mutants --out build/signoff/ci_a1
	$(MAKE) place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/5_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/5_place.odb --out build/signoff/ci_early

# input stamps
# a fresh checkout gives every file a new time, so each stage is keyed to the content of its inputs and the tools
$(BUILD_DIR)/%.inputs: FORCE
	@mkdir -p $(BUILD_DIR)
	@{ sha256sum $(filter-out FORCE,$^); yosys -V; openroad -version; } > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(BUILD_DIR)/1_synth.inputs: $(RTL_FILES) flow/config.tcl flow/synth.tcl flow/netlist.tcl
$(BUILD_DIR)/2_scan.inputs: $(BUILD_DIR)/1_synth.odb flow/config.tcl flow/scan.py
$(BUILD_DIR)/3_floorplan.inputs: $(BUILD_DIR)/2_scan.odb flow/config.tcl flow/floorplan.py
$(BUILD_DIR)/4_pdn.inputs: $(BUILD_DIR)/3_floorplan.odb flow/config.tcl flow/pdn.tcl
$(BUILD_DIR)/5_place.inputs: $(BUILD_DIR)/4_pdn.odb flow/config.tcl flow/corners.tcl flow/place.tcl flow/picture.py \
    constraints/flow.sdc constraints/func.sdc

# stages
$(BUILD_DIR)/1_synth.odb: $(BUILD_DIR)/1_synth.inputs
	yosys -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl
	$(OPENROAD) flow/netlist.tcl | tee $(BUILD_DIR)/netlist.log

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/2_scan.inputs
	$(OPENROAD_PYTHON) flow/scan.py | tee $(BUILD_DIR)/scan.log

$(BUILD_DIR)/3_floorplan.odb: $(BUILD_DIR)/3_floorplan.inputs
	$(OPENROAD_PYTHON) flow/floorplan.py | tee $(BUILD_DIR)/floorplan.log

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/4_pdn.inputs
	$(OPENROAD) flow/pdn.tcl > $(BUILD_DIR)/pdn.log
	grep -E "ERROR|PSM-00(40|69)" $(BUILD_DIR)/pdn.log

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_place.inputs
	$(OPENROAD) flow/place.tcl | tee $(BUILD_DIR)/place.log
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/5_place.def $(BUILD_DIR)/5_place.png

.PHONY: spares stitch cts route final gds

spares: $(BUILD_DIR)/5_spares.odb
stitch: $(BUILD_DIR)/6_stitch.odb
cts: $(BUILD_DIR)/7_cts.odb
route: $(BUILD_DIR)/8_route.odb
final: $(BUILD_DIR)/final.gds
gds: final

$(BUILD_DIR)/5_spares.inputs: $(BUILD_DIR)/5_place.odb flow/config.tcl flow/spare_plan.tcl flow/spares.py flow/spare_reach.py
$(BUILD_DIR)/6_stitch.inputs: $(BUILD_DIR)/5_spares.odb flow/config.tcl flow/corners.tcl flow/stitch.py \
    scripts/check_chains.py \
    constraints/flow.sdc constraints/func.sdc
$(BUILD_DIR)/7_cts.inputs: $(BUILD_DIR)/6_stitch.odb flow/config.tcl flow/corners.tcl flow/constraints.tcl flow/cts.tcl \
    flow/clock_tree.tcl flow/clock_sinks.tcl scripts/report_clocks.tcl scripts/report_slack.tcl constraints/flow.sdc constraints/func.sdc
$(BUILD_DIR)/8_route.inputs: $(BUILD_DIR)/7_cts.odb flow/config.tcl flow/corners.tcl flow/constraints.tcl flow/route.tcl flow/fix.tcl \
    flow/macro_pins.tcl flow/macro_lead.tcl flow/hold_cells.tcl \
    scripts/report_clocks.tcl scripts/report_slack.tcl constraints/flow.sdc constraints/func.sdc
$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/8_route.odb flow/config.tcl flow/final.tcl flow/stream.py flow/picture.py

$(BUILD_DIR)/5_spares.odb: $(BUILD_DIR)/5_spares.inputs
	$(OPENROAD_PYTHON) flow/spares.py | tee $(BUILD_DIR)/spares.log

$(BUILD_DIR)/6_stitch.odb: $(BUILD_DIR)/6_stitch.inputs
	$(OPENROAD_PYTHON) flow/stitch.py | tee $(BUILD_DIR)/stitch.log
	$(OPENROAD_PYTHON) scripts/check_chains.py $@ $(BUILD_DIR)/chains.txt > $(BUILD_DIR)/chains_check.log

$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/7_cts.inputs
	$(OPENROAD) flow/cts.tcl | tee $(BUILD_DIR)/cts.log

$(BUILD_DIR)/8_route.odb: $(BUILD_DIR)/8_route.inputs
	$(OPENROAD) flow/route.tcl | tee $(BUILD_DIR)/route.log

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.inputs
	$(OPENROAD) flow/final.tcl | tee $(BUILD_DIR)/final.log
	$(PYTHON_EXE) flow/stream.py $(BUILD_DIR)/final.def $@
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/final.def $(BUILD_DIR)/final.png

# sign-off
# the command judges the routed block; the project's own scripts cover scan, four-state reset, floorplan and clocks;
# the hand-off package and the late kit update's ECO with its own sign-off and package follow
.PHONY: signoff
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/logs

# the ECO runs beside the frozen block's checks, and the ECO's sign-off beside its package, to shorten the run
signoff: $(BUILD_DIR)/final.gds
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) eco > $(SIGNOFF_LOGS)/eco.log 2>&1 & eco=$$!; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) $(SIGNOFF_FLAGS) || status=1; \
	python3 scripts/scan_sim.py $(BUILD_DIR)/final.v $(BUILD_DIR)/chains.txt || status=1; \
	python3 scripts/xcheck.py $(BUILD_DIR)/final.v || status=1; \
	$(MAKE) test-resets-selftest || status=1; \
	python3 scripts/check_test_resets.py $(BUILD_DIR)/final.v || status=1; \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/final.odb || status=1; \
	$(OPENROAD_PYTHON) scripts/check_chains.py $(BUILD_DIR)/final.odb $(BUILD_DIR)/chains.txt || status=1; \
	$(MAKE) spares-selftest || status=1; \
	$(SPARE_CHECK) $(BUILD_DIR)/final.odb --frozen $(BUILD_DIR)/5_spares.odb --chains $(BUILD_DIR)/chains.txt || status=1; \
	$(OPENROAD_PYTHON) scripts/feed_points.py $(BUILD_DIR)/final.odb $(BUILD_DIR)/feeds.toml && \
	    cmp $(BUILD_DIR)/feeds.toml signoff/$(DESIGN).feeds.toml || status=1; \
	for corner in slow typ fast; do \
	    CORNER=$$corner $(OPENROAD) scripts/report_clock_corner.tcl > $(BUILD_DIR)/clocks_$$corner.log || status=1; \
	done; \
	$(call check_workdir,$(BUILD_DIR)/route_workdir.txt) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) overview || status=1; \
	if ! wait $$eco; then echo "error: make eco failed ($(SIGNOFF_LOGS)/eco.log)"; tail -n 30 $(SIGNOFF_LOGS)/eco.log; status=1; fi; \
	$(MAKE) signoff-eco > $(SIGNOFF_LOGS)/signoff_eco.log 2>&1 & eco_signoff=$$!; \
	a1_signoff=""; \
	if $(MAKE) eco-a1 > $(SIGNOFF_LOGS)/eco_a1.log 2>&1; then \
	    $(MAKE) signoff-a1 > $(SIGNOFF_LOGS)/signoff_a1.log 2>&1 & a1_signoff=$$!; \
	else echo "error: make eco-a1 failed ($(SIGNOFF_LOGS)/eco_a1.log)"; tail -n 30 $(SIGNOFF_LOGS)/eco_a1.log; status=1; fi; \
	$(MAKE) handoff-eco || status=1; \
	$(MAKE) clock-tree-eco || status=1; \
	if [ -n "$$a1_signoff" ]; then $(MAKE) handoff-a1 || status=1; fi; \
	wait $$eco_signoff || status=1; \
	cat $(SIGNOFF_LOGS)/signoff_eco.log; \
	if [ -n "$$a1_signoff" ]; then wait $$a1_signoff || status=1; cat $(SIGNOFF_LOGS)/signoff_a1.log; fi; \
	exit $$status

# files that a flow session left in the working directory
# the route and ECO sessions list them in a report (flow/corners.tcl); a report that is missing or not empty fails
check_workdir = if [ ! -f $(1) ]; then echo "error: $(1) is missing"; false; \
    elif [ -s $(1) ]; then echo "error: files left in the working directory ($(1)):"; cat $(1); false; fi

.PHONY: workdir-selftest
workdir-selftest:
	$(call check_workdir,tests/cases/workdir/clean.txt)
	if $(call check_workdir,tests/cases/workdir/stray.txt); then \
	    echo "error: the check accepts a report with a stray file"; exit 1; fi
	if $(call check_workdir,tests/cases/workdir/missing.txt); then \
	    echo "error: the check accepts a missing report"; exit 1; fi

# the kit's extra DRC rules and its density rules on the routed block
# the sign-off configuration leaves both out: the extra rules take about half an hour at this size, and the block
# carries no metal or Activ fill, which the chip's fill provides. A run-time copy of the configuration sets both.
.PHONY: drc-extra
# DRC_EXTRA_CONFIG=$(DESIGN)_eco runs them on the ECO database
DRC_EXTRA_CONFIG ?= $(DESIGN)
DRC_EXTRA_DIR := build/drc_extra/$(DRC_EXTRA_CONFIG)
drc-extra:
	mkdir -p $(DRC_EXTRA_DIR)
	sed -e 's/^extra_rules = false$$/extra_rules = true\ndensity = true/' signoff/$(DESIGN).common.toml \
	    > $(DRC_EXTRA_DIR)/common.toml
	grep -qx 'density = true' $(DRC_EXTRA_DIR)/common.toml
	sed -e 's|"signoff/$(DESIGN).common.toml"|"$(DRC_EXTRA_DIR)/common.toml"|' signoff/$(DRC_EXTRA_CONFIG).toml \
	    > $(DRC_EXTRA_DIR)/$(DRC_EXTRA_CONFIG).toml
	grep -qF '"$(DRC_EXTRA_DIR)/common.toml"' $(DRC_EXTRA_DIR)/$(DRC_EXTRA_CONFIG).toml
	signoff run $(DRC_EXTRA_DIR)/$(DRC_EXTRA_CONFIG).toml --only drc --out build/signoff/drc_extra_$(DRC_EXTRA_CONFIG)

# feed points of the chip grid, committed for the sign-off configuration
.PHONY: feeds
feeds: $(BUILD_DIR)/4_pdn.odb
	$(OPENROAD_PYTHON) scripts/feed_points.py $< signoff/$(DESIGN).feeds.toml

# gate-level checks outside the sign-off command
.PHONY: xcheck scan-sim

SCAN_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_CHAINS ?= $(BUILD_DIR)/chains.txt

xcheck: $(BUILD_DIR)/1_synth.odb
	python3 scripts/xcheck.py $(BUILD_DIR)/synth.v

$(BUILD_DIR)/final.v: $(BUILD_DIR)/final.gds ;

# small picture of the routed block for the README
.PHONY: overview
overview: $(BUILD_DIR)/final.gds
	$(PYTHON_EXE) flow/overview.py $(BUILD_DIR)/final.def $(BUILD_DIR)/overview.png

scan-sim: $(SCAN_NETLIST)
	python3 scripts/scan_sim.py $(SCAN_NETLIST) $(SCAN_CHAINS)

# asynchronous resets in test mode
# the check must pass a flop whose reset mux takes rst_n in test mode and refuse the same flop reset from a flop
.PHONY: test-resets test-resets-selftest
TEST_RESETS := python3 scripts/check_test_resets.py
TEST_RESETS_CASES := tests/cases/test_resets
TEST_RESETS_SELFTEST := build/test_resets_selftest

test-resets: test-resets-selftest $(BUILD_DIR)/final.v
	$(TEST_RESETS) $(BUILD_DIR)/final.v

test-resets-selftest:
	mkdir -p $(TEST_RESETS_SELFTEST)
	$(TEST_RESETS) $(TEST_RESETS_CASES)/good.v > $(TEST_RESETS_SELFTEST)/good.log
	if $(TEST_RESETS) $(TEST_RESETS_CASES)/bad.v > $(TEST_RESETS_SELFTEST)/bad.log; then \
	    echo "error: the check accepts a reset taken from a flop in test mode"; exit 1; fi
	grep -F "error: data_q/RESET_B is asserted with rst_n and hresetn at 1" $(TEST_RESETS_SELFTEST)/bad.log
	test "$$(grep -c '^error:' $(TEST_RESETS_SELFTEST)/bad.log)" = 1

# spare cells
# the check must pass on two small groups and reject a spare moved against its start, an input left untied and a
# chain that ends on a spare flop
.PHONY: spares-selftest
SPARE_CHECK := $(OPENROAD_PYTHON) scripts/check_spares.py
SPARE_CASES := tests/cases/spares
SPARE_SELFTEST := $(BUILD_DIR)/spares_selftest

spares-selftest:
	mkdir -p $(SPARE_SELFTEST)
	$(SPARE_CHECK) $(SPARE_CASES)/good.def --plan $(SPARE_CASES)/plan.tcl > $(SPARE_SELFTEST)/good.log
	if $(SPARE_CHECK) $(SPARE_CASES)/moved.def --frozen $(SPARE_CASES)/good.def --plan $(SPARE_CASES)/plan.tcl \
	    > $(SPARE_SELFTEST)/moved.log; then \
	    echo "error: the spare check accepts a spare moved since the start database"; exit 1; fi
	grep -F "error: spare_g1_nand2_0 moved from" $(SPARE_SELFTEST)/moved.log
	test "$$(grep -c '^error:' $(SPARE_SELFTEST)/moved.log)" = 1
	if $(SPARE_CHECK) $(SPARE_CASES)/untied.def --plan $(SPARE_CASES)/plan.tcl > $(SPARE_SELFTEST)/untied.log; then \
	    echo "error: the spare check accepts an input without its tie"; exit 1; fi
	grep -Fx "error: spare_g0_xor2_0/B is not on a tie cell of group 0" $(SPARE_SELFTEST)/untied.log
	test "$$(grep -c '^error:' $(SPARE_SELFTEST)/untied.log)" = 1
	if $(SPARE_CHECK) $(SPARE_CASES)/good.def --chains $(SPARE_CASES)/chain_end.txt --plan $(SPARE_CASES)/plan.tcl \
	    > $(SPARE_SELFTEST)/chain_end.log; then \
	    echo "error: the spare check accepts a chain that ends on a spare flop"; exit 1; fi
	grep -Fx "error: chain 0 ends on the spare flop spare_g0_flop_1" $(SPARE_SELFTEST)/chain_end.log
	test "$$(grep -c '^error:' $(SPARE_SELFTEST)/chain_end.log)" = 1
	$(SPARE_CHECK) $(SPARE_CASES)/untied.def --used $(SPARE_CASES)/used_xor2.txt --plan $(SPARE_CASES)/plan.tcl \
	    > $(SPARE_SELFTEST)/used.log
	if $(SPARE_CHECK) $(SPARE_CASES)/good.def --used $(SPARE_CASES)/used_unchanged.txt --plan $(SPARE_CASES)/plan.tcl \
	    > $(SPARE_SELFTEST)/used_unchanged.log; then \
	    echo "error: the spare check accepts a spare listed as used that is still unused"; exit 1; fi
	grep -Fx "error: spare_g0_inv_0 is listed as used, but it is connected as an unused spare" \
	    $(SPARE_SELFTEST)/used_unchanged.log
	test "$$(grep -c '^error:' $(SPARE_SELFTEST)/used_unchanged.log)" = 1

# hand-off package
# one OpenROAD session a view, because with two corners loaded the fast model takes the slow corner's delays.
# handoff-sdc and output-spread write the SDC files and the output hold figures into the package folder themselves.
.PHONY: handoff handoff-package handoff-selftest package-selftest
RUN ?=
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_LOGS := $(BUILD_DIR)/handoff_logs
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).lef $(foreach corner,slow typ fast,$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_COPIES := $(foreach file,.gds .v _slow.spef _typ.spef _fast.spef,$(HANDOFF_DIR)/$(DESIGN)$(file))
HANDOFF_SOURCES := $(DESIGN).gds=$(BUILD_DIR)/final.gds $(DESIGN).v=$(BUILD_DIR)/final.v \
    $(DESIGN)_slow.spef=$(BUILD_DIR)/8_route.slow.spef $(DESIGN)_typ.spef=$(BUILD_DIR)/8_route.spef \
    $(DESIGN)_fast.spef=$(BUILD_DIR)/8_route.fast.spef
HANDOFF_CHECK := $(PYTHON_EXE) scripts/check_handoff.py
PACKAGE_CHECK := $(PYTHON_EXE) scripts/check_package.py
MANIFEST := $(PYTHON_EXE) scripts/write_manifest.py
STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CASES := tests/cases/handoff
HANDOFF_CASE_FILES := --netlist $(HANDOFF_CASES)/$(DESIGN).v --def $(HANDOFF_CASES)/$(DESIGN).def \
    --slow $(HANDOFF_CASES)/$(DESIGN)_slow.lib --typ $(HANDOFF_CASES)/$(DESIGN)_typ.lib

handoff: handoff-selftest package-selftest scan-chains-selftest handoff-package $(BUILD_DIR)/final.def
	$(PACKAGE_CHECK) $(HANDOFF_DIR) --def $(BUILD_DIR)/final.def --liberty $(STDCELL_LIB) \
	    $(addprefix --source ,$(HANDOFF_SOURCES)) | tee $(HANDOFF_LOGS)/package_check.log

handoff-package: $(HANDOFF_VIEWS) handoff-sdc output-spread $(HANDOFF_COPIES) $(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt
	$(MANIFEST) $(HANDOFF_DIR) --run "$(RUN)" --database $(BUILD_DIR)/final.odb

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def: $(BUILD_DIR)/final.gds ;

$(BUILD_DIR)/handoff.inputs: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.odb flow/config.tcl flow/handoff.tcl \
    constraints/func.sdc

$(HANDOFF_DIR)/$(DESIGN).lef: $(BUILD_DIR)/handoff.inputs
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LOG_DIR=$(HANDOFF_LOGS) HANDOFF_VIEW=lef $(OPENROAD) flow/handoff.tcl \
	    | tee $(HANDOFF_LOGS)/lef.log

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/handoff.inputs
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LOG_DIR=$(HANDOFF_LOGS) HANDOFF_VIEW=$* $(OPENROAD) flow/handoff.tcl \
	    | tee $(HANDOFF_LOGS)/$*.log

# copies of the database's own files
$(HANDOFF_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
$(HANDOFF_DIR)/$(DESIGN).v: $(BUILD_DIR)/final.v
$(HANDOFF_DIR)/$(DESIGN)_slow.spef: $(BUILD_DIR)/8_route.slow.spef
$(HANDOFF_DIR)/$(DESIGN)_typ.spef: $(BUILD_DIR)/8_route.spef
$(HANDOFF_DIR)/$(DESIGN)_fast.spef: $(BUILD_DIR)/8_route.fast.spef
$(HANDOFF_COPIES): | $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_scan_chains.txt: $(BUILD_DIR)/final.odb $(BUILD_DIR)/chains.txt $(STDCELL_LIB) \
    scripts/scan_chains.py scripts/liberty_cells.py
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	$(OPENROAD_PYTHON) scripts/scan_chains.py $< $(BUILD_DIR)/chains.txt $@ --liberty $(STDCELL_LIB) \
	    | tee $(HANDOFF_LOGS)/scan_chains.log

# the tracer must reject a chain list with two neighbouring flops of chain 0 swapped
.PHONY: scan-chains-selftest
scan-chains-selftest: $(BUILD_DIR)/final.odb $(BUILD_DIR)/chains.txt
	@mkdir -p $(HANDOFF_LOGS)
	awk 'NR == FNR {if ($$1 == 0 && $$2 == 1) first = $$3; if ($$1 == 0 && $$2 == 2) second = $$3; next} \
	    $$1 == 0 && $$2 == 1 {$$3 = second} $$1 == 0 && $$2 == 2 {$$3 = first} {print}' \
	    $(BUILD_DIR)/chains.txt $(BUILD_DIR)/chains.txt > $(HANDOFF_LOGS)/chains_swapped.txt
	if $(OPENROAD_PYTHON) scripts/scan_chains.py $< $(HANDOFF_LOGS)/chains_swapped.txt \
	    $(HANDOFF_LOGS)/scan_chains_swapped.txt --liberty $(STDCELL_LIB) > $(HANDOFF_LOGS)/scan_chains_selftest.log; then \
	    echo "error: the tracer accepts a chain list with two flops swapped"; exit 1; fi
	grep -F "chain 0 differs from $(HANDOFF_LOGS)/chains_swapped.txt at position 1" $(HANDOFF_LOGS)/scan_chains_selftest.log

# the view check must pass on the small views and reject a LEF without a pin and a fast model with slow delays
handoff-selftest:
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_CHECK) $(HANDOFF_CASE_FILES) --lef $(HANDOFF_CASES)/$(DESIGN).lef --fast $(HANDOFF_CASES)/$(DESIGN)_fast.lib
	if $(HANDOFF_CHECK) $(HANDOFF_CASE_FILES) --lef $(HANDOFF_CASES)/missing_pin.lef \
	    --fast $(HANDOFF_CASES)/$(DESIGN)_fast.lib > $(HANDOFF_LOGS)/selftest_missing_pin.log; then \
	    echo "error: the check accepts a LEF without the pin of kp_data[1]"; exit 1; fi
	grep -F "port kp_data[1] has no pin" $(HANDOFF_LOGS)/selftest_missing_pin.log
	if $(HANDOFF_CHECK) $(HANDOFF_CASE_FILES) --lef $(HANDOFF_CASES)/$(DESIGN).lef \
	    --fast $(HANDOFF_CASES)/fast_with_slow_delays.lib > $(HANDOFF_LOGS)/selftest_fast_with_slow_delays.log; then \
	    echo "error: the check accepts a fast model with the slow corner's delays"; exit 1; fi
	grep -F "not fast < typ < slow" $(HANDOFF_LOGS)/selftest_fast_with_slow_delays.log

# the package check must pass on a small package and reject it with one wrong sha256 in its manifest or with a file
# missing, each for that reason alone
PACKAGE_CASES := tests/cases/package
PACKAGE_SELFTEST := $(HANDOFF_LOGS)/package_selftest
PACKAGE_CASE_OPTIONS := --def $(HANDOFF_CASES)/$(DESIGN).def --liberty $(STDCELL_LIB) $(foreach file,.gds .v \
    _slow.spef _typ.spef _fast.spef,--source $(DESIGN)$(file)=$(PACKAGE_CASES)/good/$(DESIGN)$(file))

package-selftest:
	rm -rf $(PACKAGE_SELFTEST)
	mkdir -p $(PACKAGE_SELFTEST)
	$(PACKAGE_CHECK) $(PACKAGE_CASES)/good $(PACKAGE_CASE_OPTIONS) | tee $(PACKAGE_SELFTEST)/good.log
	cp -r $(PACKAGE_CASES)/good $(PACKAGE_SELFTEST)/wrong_sha256
	cp $(PACKAGE_CASES)/wrong_sha256.txt $(PACKAGE_SELFTEST)/wrong_sha256/MANIFEST.txt
	if $(PACKAGE_CHECK) $(PACKAGE_SELFTEST)/wrong_sha256 $(PACKAGE_CASE_OPTIONS) \
	    > $(PACKAGE_SELFTEST)/wrong_sha256.log; then \
	    echo "error: the check accepts a manifest with a wrong sha256"; exit 1; fi
	grep -Fx "error: $(DESIGN)_typ.lib: sha256 differs from MANIFEST.txt" $(PACKAGE_SELFTEST)/wrong_sha256.log
	test "$$(grep -c '^error:' $(PACKAGE_SELFTEST)/wrong_sha256.log)" = 1
	cp -r $(PACKAGE_CASES)/good $(PACKAGE_SELFTEST)/missing_file
	rm $(PACKAGE_SELFTEST)/missing_file/$(DESIGN)_fast.spef
	if $(PACKAGE_CHECK) $(PACKAGE_SELFTEST)/missing_file $(PACKAGE_CASE_OPTIONS) \
	    > $(PACKAGE_SELFTEST)/missing_file.log; then \
	    echo "error: the check accepts a package without $(DESIGN)_fast.spef"; exit 1; fi
	grep -Fx "error: $(DESIGN)_fast.spef is missing" $(PACKAGE_SELFTEST)/missing_file.log
	test "$$(grep -c '^error:' $(PACKAGE_SELFTEST)/missing_file.log)" = 1

# late kit update and its ECO
# the update is written into a run-time copy of the kit; the ECO takes the signed-off database onto it
.PHONY: kit-update eco signoff-eco
KIT_UPDATE_DIR ?= build/kit_update
ECO_DIR ?= build/$(DESIGN)_eco
export KIT_UPDATE_DIR ECO_DIR

kit-update: $(KIT_UPDATE_DIR)/banned.txt
eco: $(ECO_DIR)/final.gds

$(KIT_UPDATE_DIR)/kit.inputs: eco/kit_update.py FORCE
	@mkdir -p $(KIT_UPDATE_DIR)
	@P=$$FLOW_HOME/platforms/ihp-sg13g2; sha256sum eco/kit_update.py $$P/lib/sg13g2_stdcell_*.lib $$P/lef/sg13g2_tech.lef \
	    $$P/IHP_rcx_patterns.rules $$P/setRC.tcl $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(KIT_UPDATE_DIR)/banned.txt: $(KIT_UPDATE_DIR)/kit.inputs
	$(PYTHON_EXE) eco/kit_update.py $(KIT_UPDATE_DIR)

$(ECO_DIR)/eco.inputs: $(BUILD_DIR)/final.gds $(KIT_UPDATE_DIR)/banned.txt eco/eco.tcl eco/check_banned.tcl eco/frozen_except.tcl \
    flow/config.tcl flow/corners.tcl flow/constraints.tcl flow/clock_sinks.tcl flow/macro_pins.tcl flow/stream.py flow/picture.py \
    constraints/flow.sdc constraints/func.sdc FORCE
	@mkdir -p $(ECO_DIR)
	@{ sha256sum $(filter-out FORCE,$^) $(BUILD_DIR)/final.odb; openroad -version; } > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.gds ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/eco.inputs
	$(OPENROAD) eco/eco.tcl | tee $(ECO_DIR)/eco.log
	BUILD_DIR=$(ECO_DIR) $(PYTHON_EXE) flow/stream.py $(ECO_DIR)/final.def $@
	$(PYTHON_EXE) flow/picture.py $(ECO_DIR)/final.def $(ECO_DIR)/final.png

# hand-off package of the ECO database, timed with the updated kit
.PHONY: handoff-eco handoff-package-eco handoff-views-eco
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF_LOGS := $(ECO_DIR)/handoff_logs
ECO_HANDOFF_COPIES := $(foreach file,.gds .v _slow.spef _typ.spef _fast.spef,$(ECO_HANDOFF_DIR)/$(DESIGN)$(file))
ECO_HANDOFF_SOURCES := $(DESIGN).gds=$(ECO_DIR)/final.gds $(DESIGN).v=$(ECO_DIR)/final.v \
    $(DESIGN)_slow.spef=$(ECO_DIR)/final.slow.spef $(DESIGN)_typ.spef=$(ECO_DIR)/final.spef \
    $(DESIGN)_fast.spef=$(ECO_DIR)/final.fast.spef
ECO_STDCELL_LIB := $(KIT_UPDATE_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib

handoff-eco: handoff-selftest package-selftest handoff-package-eco
	$(PACKAGE_CHECK) $(ECO_HANDOFF_DIR) --def $(ECO_DIR)/final.def --liberty $(ECO_STDCELL_LIB) \
	    $(addprefix --source ,$(ECO_HANDOFF_SOURCES)) | tee $(ECO_HANDOFF_LOGS)/package_check.log

handoff-package-eco: handoff-views-eco handoff-sdc-eco output-spread-eco $(ECO_HANDOFF_COPIES) \
    $(ECO_HANDOFF_DIR)/$(DESIGN)_scan_chains.txt
	$(MANIFEST) $(ECO_HANDOFF_DIR) --run "$(RUN)" --database $(ECO_DIR)/final.odb

handoff-views-eco: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_HANDOFF_DIR) $(ECO_HANDOFF_LOGS)
	for view in lef slow typ fast; do \
	    BUILD_DIR=$(ECO_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_LOG_DIR=$(ECO_HANDOFF_LOGS) HANDOFF_VIEW=$$view \
	        HANDOFF_KIT_DIR=$(KIT_UPDATE_DIR) HANDOFF_SPEF=final $(OPENROAD) flow/handoff.tcl \
	        > $(ECO_HANDOFF_LOGS)/$$view.log; \
	done

# copies of the ECO database's own files
$(ECO_HANDOFF_DIR)/$(DESIGN).gds: $(ECO_DIR)/final.gds
$(ECO_HANDOFF_DIR)/$(DESIGN).v: $(ECO_DIR)/final.v
$(ECO_HANDOFF_DIR)/$(DESIGN)_slow.spef: $(ECO_DIR)/final.slow.spef
$(ECO_HANDOFF_DIR)/$(DESIGN)_typ.spef: $(ECO_DIR)/final.spef
$(ECO_HANDOFF_DIR)/$(DESIGN)_fast.spef: $(ECO_DIR)/final.fast.spef
$(ECO_HANDOFF_COPIES): | $(ECO_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# the ECO keeps the flop names, so the stitching step's list holds for it
$(ECO_HANDOFF_DIR)/$(DESIGN)_scan_chains.txt: $(ECO_DIR)/final.gds $(BUILD_DIR)/chains.txt $(ECO_STDCELL_LIB) \
    scripts/scan_chains.py scripts/liberty_cells.py
	@mkdir -p $(ECO_HANDOFF_DIR) $(ECO_HANDOFF_LOGS)
	$(OPENROAD_PYTHON) scripts/scan_chains.py $(ECO_DIR)/final.odb $(BUILD_DIR)/chains.txt $@ \
	    --liberty $(ECO_STDCELL_LIB) | tee $(ECO_HANDOFF_LOGS)/scan_chains.log

signoff-eco: $(ECO_DIR)/final.gds
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml --out build/signoff/$(DESIGN)_eco $(SIGNOFF_FLAGS) || status=1; \
	python3 scripts/scan_sim.py $(ECO_DIR)/final.v $(BUILD_DIR)/chains.txt || status=1; \
	python3 scripts/xcheck.py $(ECO_DIR)/final.v || status=1; \
	python3 scripts/check_test_resets.py $(ECO_DIR)/final.v || status=1; \
	$(SPARE_CHECK) $(ECO_DIR)/final.odb --frozen $(BUILD_DIR)/final.odb --chains $(BUILD_DIR)/chains.txt || status=1; \
	$(call check_workdir,$(ECO_DIR)/eco_workdir.txt) || status=1; \
	exit $$status

# revision A1
# a metal-only change on A0's ECO database: the patch step rewires spare cells where they stand, and the routing step
# routes only the changed nets on Metal1 to Metal3, with every other wire held as it is
.PHONY: eco-a1 signoff-a1 handoff-a1 held-nets-selftest compare-layers-selftest
A1_DIR ?= build/$(DESIGN)_a1
export A1_DIR
COMPARE_LAYERS := $(PYTHON_EXE) scripts/compare_layers.py
HELD_NETS_CHECK := python3 scripts/check_held_nets.py

eco-a1: a1-sources a1-synth a1-patch held-nets-selftest compare-layers-selftest $(A1_DIR)/final.odb
	$(HELD_NETS_CHECK) $(ECO_DIR)/final.def $(A1_DIR)/final.def $(A1_DIR)/routed_nets.txt | tee $(A1_DIR)/held_nets.txt
	$(COMPARE_LAYERS) $(ECO_DIR)/final.gds $(A1_DIR)/final.gds --out $(A1_DIR)/layers.txt | tee $(A1_DIR)/layers.log
	$(MAKE) spares-selftest
	$(SPARE_CHECK) $(A1_DIR)/final.odb --frozen $(ECO_DIR)/final.odb --chains $(BUILD_DIR)/chains.txt \
	    --used $(A1_DIR)/spares_used.txt | tee $(A1_DIR)/spares.txt

$(A1_DIR)/route.inputs: $(A1_DIR)/patched.odb $(A1_DIR)/changed_nets.txt $(ECO_DIR)/final.odb $(KIT_UPDATE_DIR)/banned.txt \
    eco/a1_route.py eco/a1_final.tcl eco/a1_crossing.py flow/config.tcl flow/corners.tcl flow/stream.py flow/picture.py \
    FORCE
	@mkdir -p $(A1_DIR)
	@{ sha256sum $(filter-out FORCE,$^); openroad -version; } > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# the GDS, netlist, parasitics and crossing list come with the database, so no target names them apart
# an attempt that leaves markers names the neighbouring nets in ripped_nets.txt and exits with 3, and the next
# attempt routes them again with the changed nets
A1_ROUTE_ATTEMPTS := 3
$(A1_DIR)/final.odb: $(A1_DIR)/route.inputs
	rm -f $(A1_DIR)/ripped_nets.txt
	for attempt in $$(seq $(A1_ROUTE_ATTEMPTS)); do \
	    status=0; \
	    $(OPENROAD_PYTHON) eco/a1_route.py $(ECO_DIR)/final.odb > $(A1_DIR)/route_$$attempt.log 2>&1 || status=$$?; \
	    cp $(A1_DIR)/route_$$attempt.log $(A1_DIR)/route.log; \
	    tail -n 5 $(A1_DIR)/route.log; \
	    if [ $$status = 0 ]; then break; fi; \
	    if [ $$status != 3 ] || [ $$attempt = $(A1_ROUTE_ATTEMPTS) ]; then \
	        echo "error: A1 route attempt $$attempt failed ($(A1_DIR)/route_$$attempt.log)"; exit 1; fi; \
	done
	$(OPENROAD) eco/a1_final.tcl | tee $(A1_DIR)/final.log
	$(OPENROAD_PYTHON) eco/a1_crossing.py $(ECO_DIR)/final.odb $@ | tee $(A1_DIR)/crossing.log
	BUILD_DIR=$(A1_DIR) $(PYTHON_EXE) flow/stream.py $(A1_DIR)/final.def $(A1_DIR)/final.gds
	$(PYTHON_EXE) flow/picture.py $(A1_DIR)/final.def $(A1_DIR)/final.png

signoff-a1: $(A1_DIR)/final.odb
	status=0; \
	signoff run signoff/$(DESIGN)_a1.toml --out build/signoff/$(DESIGN)_a1 $(SIGNOFF_FLAGS) || status=1; \
	python3 scripts/scan_sim.py $(A1_DIR)/final.v $(BUILD_DIR)/chains.txt || status=1; \
	python3 scripts/xcheck.py $(A1_DIR)/final.v || status=1; \
	python3 scripts/check_test_resets.py $(A1_DIR)/final.v || status=1; \
	$(call check_workdir,$(A1_DIR)/route_workdir.txt) || status=1; \
	$(call check_workdir,$(A1_DIR)/final_workdir.txt) || status=1; \
	exit $$status

# A1's package is built by the ECO's recipe in A1's folder; -o keeps that make from running the ECO there
handoff-a1: $(A1_DIR)/final.odb
	$(MAKE) handoff-eco ECO_DIR=$(A1_DIR) -o $(A1_DIR)/final.gds
	$(MAKE) port-timing

# timing at the ports of two hand-off packages, by default A1's against the ECO's
# the models are not made here, so the compare stops on a package that has not been built
.PHONY: port-timing port-timing-selftest
PORT_TIMING := $(PYTHON_EXE) scripts/port_timing.py
PORT_TIMING_BEFORE ?= $(ECO_DIR)/handoff
PORT_TIMING_AFTER ?= $(A1_DIR)/handoff
PORT_TIMING_OUT ?= $(A1_DIR)/port_timing.txt

port-timing: port-timing-selftest
	@mkdir -p $(dir $(PORT_TIMING_OUT))
	$(PORT_TIMING) $(PORT_TIMING_BEFORE) $(PORT_TIMING_AFTER) --out $(PORT_TIMING_OUT)

# the compare must give the small case's figures and refuse, each for its own reason: a package without its fast
# model, a port missing from one package, a table short of values, a setup arc moved to another clock and a line
# that is not read
PORT_TIMING_CASES := tests/cases/port_timing
PORT_TIMING_SELFTEST := build/port_timing_selftest
PORT_TIMING_BAD := missing_corner missing_port unreadable_table renamed_clock unparsed_line

port-timing-selftest:
	rm -rf $(PORT_TIMING_SELFTEST)
	mkdir -p $(PORT_TIMING_SELFTEST)
	$(PORT_TIMING) $(PORT_TIMING_CASES)/before $(PORT_TIMING_CASES)/after --out $(PORT_TIMING_SELFTEST)/good.txt \
	    > $(PORT_TIMING_SELFTEST)/good.log
	grep -Fx "kp_valid      clk    clock-to-output rise     1   3.650   3.440  -0.210" $(PORT_TIMING_SELFTEST)/good.txt
	grep -Fx "hrdata[*]     hclk   clock-to-output fall     2   0.846   0.862  +0.016" $(PORT_TIMING_SELFTEST)/good.txt
	grep -Fx "clk           clk    insertion min            1   0.520   0.540  +0.020" $(PORT_TIMING_SELFTEST)/good.txt
	grep -Fx " +0.070  hwrite hclk hold (0.210 to 0.280)" $(PORT_TIMING_SELFTEST)/good.txt
	for case in $(PORT_TIMING_BAD); do cp -r $(PORT_TIMING_CASES)/after $(PORT_TIMING_SELFTEST)/$$case; done
	rm $(PORT_TIMING_SELFTEST)/missing_corner/$(DESIGN)_fast.lib
	cp $(PORT_TIMING_CASES)/missing_port_typ.lib $(PORT_TIMING_SELFTEST)/missing_port/$(DESIGN)_typ.lib
	cp $(PORT_TIMING_CASES)/unreadable_table_fast.lib $(PORT_TIMING_SELFTEST)/unreadable_table/$(DESIGN)_fast.lib
	sed -e '/pin("hwrite")/,/}/ s/"hclk"/"clk"/' $(PORT_TIMING_CASES)/after/$(DESIGN)_slow.lib \
	    > $(PORT_TIMING_SELFTEST)/renamed_clock/$(DESIGN)_slow.lib
	sed -e '0,/direction : output;/ s//direction output;/' $(PORT_TIMING_CASES)/after/$(DESIGN)_slow.lib \
	    > $(PORT_TIMING_SELFTEST)/unparsed_line/$(DESIGN)_slow.lib
	! cmp -s $(PORT_TIMING_CASES)/after/$(DESIGN)_slow.lib $(PORT_TIMING_SELFTEST)/renamed_clock/$(DESIGN)_slow.lib
	! cmp -s $(PORT_TIMING_CASES)/after/$(DESIGN)_slow.lib $(PORT_TIMING_SELFTEST)/unparsed_line/$(DESIGN)_slow.lib
	for case in $(PORT_TIMING_BAD); do \
	    if $(PORT_TIMING) $(PORT_TIMING_CASES)/before $(PORT_TIMING_SELFTEST)/$$case \
	        --out $(PORT_TIMING_SELFTEST)/$$case.txt > $(PORT_TIMING_SELFTEST)/$$case.log; then \
	        echo "error: the compare accepts the case $$case"; exit 1; fi; \
	    test ! -e $(PORT_TIMING_SELFTEST)/$$case.txt; \
	done
	grep -Fx "error: $(PORT_TIMING_SELFTEST)/missing_corner/$(DESIGN)_fast.lib: no model of the fast corner" \
	    $(PORT_TIMING_SELFTEST)/missing_corner.log
	test "$$(grep -c '^error:' $(PORT_TIMING_SELFTEST)/missing_corner.log)" = 1
	grep -Fx "error: typ: port hrdata[0] is in the before package only" $(PORT_TIMING_SELFTEST)/missing_port.log
	test "$$(grep -c '^error:' $(PORT_TIMING_SELFTEST)/missing_port.log)" = 3
	grep -Fx "error: not read: $(PORT_TIMING_SELFTEST)/unreadable_table/$(DESIGN)_fast.lib:108: cell_rise has 2 values on an index of 3 that must rise" \
	    $(PORT_TIMING_SELFTEST)/unreadable_table.log
	test "$$(grep -c '^error:' $(PORT_TIMING_SELFTEST)/unreadable_table.log)" = 1
	grep -Fx "error: slow: the setup rise arc of hwrite from hclk is in the before package only" \
	    $(PORT_TIMING_SELFTEST)/renamed_clock.log
	grep -Fx "error: not read: $(PORT_TIMING_SELFTEST)/unparsed_line/$(DESIGN)_slow.lib:103: direction is followed by 'output'" \
	    $(PORT_TIMING_SELFTEST)/unparsed_line.log

# the held-net check must pass on the small case and refuse it with one held wire made longer
HELD_NETS_CASES := tests/cases/held_nets
HELD_NETS_SELFTEST := build/held_nets_selftest

held-nets-selftest:
	rm -rf $(HELD_NETS_SELFTEST)
	mkdir -p $(HELD_NETS_SELFTEST)
	$(HELD_NETS_CHECK) $(HELD_NETS_CASES)/start.def $(HELD_NETS_CASES)/final.def $(HELD_NETS_CASES)/changed.txt \
	    > $(HELD_NETS_SELFTEST)/good.log
	sed -e 's/( 9600 2100 ) ( \* 4200 )/( 9600 2100 ) ( * 4620 )/' $(HELD_NETS_CASES)/final.def \
	    > $(HELD_NETS_SELFTEST)/held_differs.def
	! cmp -s $(HELD_NETS_CASES)/final.def $(HELD_NETS_SELFTEST)/held_differs.def
	if $(HELD_NETS_CHECK) $(HELD_NETS_CASES)/start.def $(HELD_NETS_SELFTEST)/held_differs.def \
	    $(HELD_NETS_CASES)/changed.txt > $(HELD_NETS_SELFTEST)/held_differs.log; then \
	    echo "error: the check accepts a held net whose wire changed"; exit 1; fi
	grep -Fx "error: NETS: held net c differs" $(HELD_NETS_SELFTEST)/held_differs.log

# the layer compare must pass two layouts that differ in a Metal2 wire only, and refuse a gate changed inside a cell
# and a cell placed elsewhere, each for its base layers
LAYERS_SELFTEST := build/compare_layers_selftest

compare-layers-selftest:
	rm -rf $(LAYERS_SELFTEST)
	$(PYTHON_EXE) tests/cases/layers/make_gds.py $(LAYERS_SELFTEST)
	$(COMPARE_LAYERS) $(LAYERS_SELFTEST)/base.gds $(LAYERS_SELFTEST)/metal2_changed.gds > $(LAYERS_SELFTEST)/metal2.log
	grep -Fx "layers that differ: Metal2.drawing (10/0)" $(LAYERS_SELFTEST)/metal2.log
	if $(COMPARE_LAYERS) $(LAYERS_SELFTEST)/base.gds $(LAYERS_SELFTEST)/gate_changed.gds \
	    > $(LAYERS_SELFTEST)/gate.log; then \
	    echo "error: the compare accepts a changed gate"; exit 1; fi
	grep -Fx "error: layer 5/0 (GatPoly.drawing) differs in 8 shapes outside the budget" $(LAYERS_SELFTEST)/gate.log
	test "$$(grep -c '^error:' $(LAYERS_SELFTEST)/gate.log)" = 1
	if $(COMPARE_LAYERS) $(LAYERS_SELFTEST)/base.gds $(LAYERS_SELFTEST)/cell_moved.gds \
	    > $(LAYERS_SELFTEST)/moved.log; then \
	    echo "error: the compare accepts a moved cell"; exit 1; fi
	grep -Fx "error: layer 1/0 (Activ.drawing) differs in 2 shapes outside the budget" $(LAYERS_SELFTEST)/moved.log
	grep -Fx "error: layer 5/0 (GatPoly.drawing) differs in 2 shapes outside the budget" $(LAYERS_SELFTEST)/moved.log

# model arcs and hold margins at the block's outputs
# the arrivals at every output, one OpenROAD session a mode and corner: mode func at every corner against the
# clock-to-output arcs of that corner's model, and both modes at the fast corner for the chip's hold margins; the
# report goes into the hand-off package
.PHONY: output-spread output-spread-eco output-spread-selftest
OUTPUT_SPREAD := $(OPENROAD) scripts/report_output_spread.tcl
OUTPUT_HOLD := $(PYTHON_EXE) scripts/output_hold.py
OUTPUT_HOLD_CASES := tests/cases/model_arcs
SPREAD_SESSIONS := func:slow func:typ func:fast shift:fast
HANDOFF_MODELS := $(foreach corner,slow typ fast,$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
ECO_HANDOFF_MODELS := $(foreach corner,slow typ fast,$(ECO_HANDOFF_DIR)/$(DESIGN)_$(corner).lib)

# arguments: build folder, log folder, package folder, environment of the kit, target named in the report
output_spread = \
    mkdir -p $(2); \
    for session in $(SPREAD_SESSIONS); do \
        mode=$${session%:*}; corner=$${session\#*:}; \
        BUILD_DIR=$(1) SPREAD_DIR=$(2) SPREAD_MODE=$$mode SPREAD_CORNER=$$corner $(4) $(OUTPUT_SPREAD) \
            | tee $(2)/output_spread_$${mode}_$$corner.log; \
    done; \
    $(OUTPUT_HOLD) $(foreach session,$(SPREAD_SESSIONS),--arrivals $(2)/output_arrivals_$(subst :,_,$(session)).txt) \
        $(foreach corner,slow typ fast,--model $(corner)=$(3)/$(DESIGN)_$(corner).lib) \
        --out $(3)/$(DESIGN)_output_hold.txt --target "$(5)" | tee $(2)/output_hold.log

output-spread: output-spread-selftest $(HANDOFF_MODELS)
	$(call output_spread,$(BUILD_DIR),$(HANDOFF_LOGS),$(HANDOFF_DIR),,make output-spread)

output-spread-eco: output-spread-selftest $(ECO_HANDOFF_MODELS)
	$(call output_spread,$(ECO_DIR),$(ECO_HANDOFF_LOGS),$(ECO_HANDOFF_DIR),HANDOFF_KIT_DIR=$(KIT_UPDATE_DIR) \
	    HANDOFF_SPEF=final,make output-spread-eco)

# the ECO's models, keyed to their inputs; handoff-eco writes them again with the LEF view
$(ECO_HANDOFF_LOGS)/%.inputs: $(ECO_DIR)/final.gds $(KIT_UPDATE_DIR)/banned.txt flow/config.tcl flow/handoff.tcl \
    constraints/func.sdc FORCE
	@mkdir -p $(ECO_HANDOFF_LOGS)
	@{ sha256sum $(filter-out FORCE,$^) $(ECO_DIR)/final.odb; openroad -version; } > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_HANDOFF_MODELS): $(ECO_HANDOFF_DIR)/$(DESIGN)_%.lib: $(ECO_HANDOFF_LOGS)/%.inputs
	@mkdir -p $(ECO_HANDOFF_DIR)
	BUILD_DIR=$(ECO_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_LOG_DIR=$(ECO_HANDOFF_LOGS) HANDOFF_VIEW=$* \
	    HANDOFF_KIT_DIR=$(KIT_UPDATE_DIR) HANDOFF_SPEF=final $(OPENROAD) flow/handoff.tcl | tee $(ECO_HANDOFF_LOGS)/$*.log

# the check must pass on the small case and refuse, each for its own reason: the models written before the arcs were
# set to the port arrivals (r35) at every corner, the slow model given as the fast one, a model without the arc of
# kp_valid, no model of the typical corner, a group that matches no port and a line that is not read
OUTPUT_HOLD_SELFTEST := $(HANDOFF_LOGS)/output_hold_selftest
OUTPUT_HOLD_ARRIVALS := $(foreach file,func_slow func_typ func_fast shift_fast,--arrivals $(OUTPUT_HOLD_CASES)/$(file).txt)
output_hold_models = --model slow=$(OUTPUT_HOLD_CASES)/$(1).lib --model typ=$(OUTPUT_HOLD_CASES)/$(2).lib \
    --model fast=$(OUTPUT_HOLD_CASES)/$(3).lib
OUTPUT_HOLD_MODELS := $(call output_hold_models,dundalk_kpr_slow,dundalk_kpr_typ,dundalk_kpr_fast)

output-spread-selftest:
	rm -rf $(OUTPUT_HOLD_SELFTEST)
	mkdir -p $(OUTPUT_HOLD_SELFTEST)
	$(OUTPUT_HOLD) $(OUTPUT_HOLD_ARRIVALS) $(OUTPUT_HOLD_MODELS) --out $(OUTPUT_HOLD_SELFTEST)/good.txt \
	    > $(OUTPUT_HOLD_SELFTEST)/good.log
	if $(OUTPUT_HOLD) $(OUTPUT_HOLD_ARRIVALS) $(call output_hold_models,old_slow,old_typ,old_fast) \
	    --out $(OUTPUT_HOLD_SELFTEST)/old.txt > $(OUTPUT_HOLD_SELFTEST)/old.log; then \
	    echo "error: the check accepts the models of r35"; exit 1; fi
	for corner in slow typ fast; do \
	    grep -Fx "error: $$corner: 18 model arcs differ from the latest arrival by more than 1 ps" \
	        $(OUTPUT_HOLD_SELFTEST)/old.log; \
	done
	if $(OUTPUT_HOLD) $(OUTPUT_HOLD_ARRIVALS) $(call output_hold_models,dundalk_kpr_slow,dundalk_kpr_typ,dundalk_kpr_slow) \
	    --out $(OUTPUT_HOLD_SELFTEST)/slow_as_fast.txt > $(OUTPUT_HOLD_SELFTEST)/slow_as_fast.log; then \
	    echo "error: the check accepts the slow model as the fast one"; exit 1; fi
	grep -Fx "error: fast: 18 model arcs differ from the latest arrival by more than 1 ps" \
	    $(OUTPUT_HOLD_SELFTEST)/slow_as_fast.log
	if $(OUTPUT_HOLD) $(OUTPUT_HOLD_ARRIVALS) $(call output_hold_models,dundalk_kpr_slow,dundalk_kpr_typ,missing_arc_fast) \
	    --out $(OUTPUT_HOLD_SELFTEST)/missing_arc.txt > $(OUTPUT_HOLD_SELFTEST)/missing_arc.log; then \
	    echo "error: the check accepts a model without the arc of kp_valid"; exit 1; fi
	grep -Fx "error: fast: the model has no arc from clk ^ to kp_valid" $(OUTPUT_HOLD_SELFTEST)/missing_arc.log
	if $(OUTPUT_HOLD) $(OUTPUT_HOLD_ARRIVALS) --model slow=$(OUTPUT_HOLD_CASES)/dundalk_kpr_slow.lib \
	    --model fast=$(OUTPUT_HOLD_CASES)/dundalk_kpr_fast.lib \
	    --out $(OUTPUT_HOLD_SELFTEST)/missing_corner.txt > $(OUTPUT_HOLD_SELFTEST)/missing_corner.log; then \
	    echo "error: the check accepts models without the typical corner"; exit 1; fi
	grep -Fx "error: no model of the typ corner" $(OUTPUT_HOLD_SELFTEST)/missing_corner.log
	if $(OUTPUT_HOLD) $(subst func_fast.txt,func_fast_without_cand_ready.txt,$(OUTPUT_HOLD_ARRIVALS)) \
	    $(OUTPUT_HOLD_MODELS) --out $(OUTPUT_HOLD_SELFTEST)/group.txt > $(OUTPUT_HOLD_SELFTEST)/group.log; then \
	    echo "error: the check accepts a group that matches no port"; exit 1; fi
	grep -Fx "error: group cand_ready: cand_ready matches no output port in mode func" $(OUTPUT_HOLD_SELFTEST)/group.log
	if $(OUTPUT_HOLD) $(subst func_fast.txt,func_fast_unparsed.txt,$(OUTPUT_HOLD_ARRIVALS)) \
	    $(OUTPUT_HOLD_MODELS) --out $(OUTPUT_HOLD_SELFTEST)/line.txt > $(OUTPUT_HOLD_SELFTEST)/line.log; then \
	    echo "error: the check accepts an arrival line that it cannot read"; exit 1; fi
	grep -F "line not read" $(OUTPUT_HOLD_SELFTEST)/line.log

# clock tree diagnosis
# one session a corner; the ECO's summary reads the frozen database's slow corner to tell the delay cells that it kept
# from the hold buffers that it added, so make clock-tree runs first
.PHONY: clock-tree clock-tree-eco clock-tree-selftest
CLOCK_TREE_SUMMARY := python3 scripts/clock_tree_summary.py
CLOCK_TREE_CASES := tests/cases/clock_tree

clock-tree: clock-tree-selftest
	for corner in slow fast typ; do \
	    BUILD_DIR=$(BUILD_DIR) CORNER=$$corner CLOCK_TREE_SPEF=8_route \
	        $(OPENROAD) scripts/report_clock_tree.tcl > $(BUILD_DIR)/clock_tree_$$corner.log; \
	done
	$(CLOCK_TREE_SUMMARY) --build $(BUILD_DIR) --output $(BUILD_DIR)/clock_tree.txt > /dev/null

clock-tree-eco: clock-tree-selftest
	for corner in slow fast typ; do \
	    BUILD_DIR=$(ECO_DIR) CORNER=$$corner CLOCK_TREE_SPEF=final CLOCK_TREE_KIT_DIR=$(KIT_UPDATE_DIR) \
	        $(OPENROAD) scripts/report_clock_tree.tcl > $(ECO_DIR)/clock_tree_$$corner.log; \
	done
	$(CLOCK_TREE_SUMMARY) --build $(ECO_DIR) --frozen $(BUILD_DIR)/clock_tree_slow.tsv \
	    --output $(ECO_DIR)/clock_tree.txt > /dev/null

# the summary must pass on the small case and reject a line that it cannot read, a session without its end mark and
# port delays that refer to a register other than the one nearest the mean arrival
clock-tree-selftest:
	@mkdir -p $(BUILD_DIR)
	$(CLOCK_TREE_SUMMARY) --build $(CLOCK_TREE_CASES) --output $(BUILD_DIR)/clock_tree_selftest.txt > /dev/null
	if $(CLOCK_TREE_SUMMARY) --build $(CLOCK_TREE_CASES) --slow $(CLOCK_TREE_CASES)/unparsed_line.tsv \
	    --output $(BUILD_DIR)/clock_tree_selftest.txt 2> $(BUILD_DIR)/clock_tree_selftest.log; then \
	    echo "error: the summary accepts a sink line without its branch"; exit 1; fi
	grep -F "sink line has 13 fields" $(BUILD_DIR)/clock_tree_selftest.log
	if $(CLOCK_TREE_SUMMARY) --build $(CLOCK_TREE_CASES) --slow $(CLOCK_TREE_CASES)/no_end.tsv \
	    --output $(BUILD_DIR)/clock_tree_selftest.txt 2> $(BUILD_DIR)/clock_tree_selftest.log; then \
	    echo "error: the summary accepts a session without its end mark"; exit 1; fi
	grep -F "no end mark" $(BUILD_DIR)/clock_tree_selftest.log
	if $(CLOCK_TREE_SUMMARY) --build $(CLOCK_TREE_CASES) --fast $(CLOCK_TREE_CASES)/early_reference.tsv \
	    --output $(BUILD_DIR)/clock_tree_selftest.txt 2> $(BUILD_DIR)/clock_tree_selftest.log; then \
	    echo "error: the summary accepts a port delay reference away from the mean"; exit 1; fi
	grep -F "is nearest the mean arrival" $(BUILD_DIR)/clock_tree_selftest.log

# resolved constraints of the hand-off
# each mode's SDC is written with the port delays resolved on the final database, one file a corner (the slow
# corner's without a suffix), and timed against the source constraints in plain OpenSTA, one corner a session
.PHONY: handoff-sdc handoff-sdc-eco
SDC_CHECK := python3 scripts/check_sdc.py

# arguments: build folder, SPEF base name, environment of the kit, options of the check
handoff_sdc = \
    mkdir -p $(1)/handoff $(1)/handoff_logs; \
    for mode in func shift; do \
        sessions=""; \
        for corner in slow typ fast; do \
            suffix=$$([ $$corner = slow ] || echo _$$corner); \
            BUILD_DIR=$(1) SDC_MODE=$$mode SDC_CORNER=$$corner SDC_SPEF=$(2) $(3) \
                SDC_OUT=$(1)/handoff/$(DESIGN)_$$mode$$suffix.sdc \
                $(OPENROAD) flow/write_sdc.tcl > $(1)/handoff_logs/write_$${mode}_$$corner.log & \
            sessions="$$sessions $$!"; \
        done; \
        for session in $$sessions; do wait $$session; done; \
    done; \
    $(SDC_CHECK) --build $(1) --spef $(2) --written $(1)/handoff --logs $(1)/handoff_logs \
        --report $(1)/handoff_logs/sdc_check.txt $(4); \
    $(call handoff_sdc_selftest,$(1),$(2),$(4))

# a written file without the output delay of kp_valid for setup must fail, and the report must name the port
handoff_sdc_selftest = \
    mkdir -p $(1)/handoff_logs/selftest; \
    grep -v '^set_output_delay .* -max .*\[get_ports {kp_valid}\]$$' $(1)/handoff/$(DESIGN)_func.sdc \
        > $(1)/handoff_logs/selftest/$(DESIGN)_func.sdc || true; \
    lines=$$(wc -l < $(1)/handoff/$(DESIGN)_func.sdc); \
    test $$(wc -l < $(1)/handoff_logs/selftest/$(DESIGN)_func.sdc) -eq $$((lines - 1)); \
    if $(SDC_CHECK) --build $(1) --spef $(2) --written $(1)/handoff_logs/selftest --logs $(1)/handoff_logs/selftest \
        --report $(1)/handoff_logs/selftest/sdc_check.txt --modes func --corners slow $(3) > /dev/null; then \
        echo "error: the SDC check accepts a file without the output delay of kp_valid"; exit 1; fi; \
    grep -F "port kp_valid setup slack inf ns written" $(1)/handoff_logs/selftest/sdc_check.txt

handoff-sdc: $(BUILD_DIR)/final.gds
	$(call handoff_sdc,$(BUILD_DIR),8_route,,)

handoff-sdc-eco: $(ECO_DIR)/final.gds
	$(call handoff_sdc,$(ECO_DIR),final,HANDOFF_KIT_DIR=$(KIT_UPDATE_DIR),--kit-dir $(KIT_UPDATE_DIR))

# revision A1
# A1's RTL and bench are patches on copies under build/a1, so that the frozen sources still build A0
.PHONY: a1-sources a1-synth a1-patch
A1_SOURCES := build/a1
A1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_a1.json"))["files"]))')

# a hunk that needs an offset or fuzz fails as well, because the patch must match the frozen sources exactly
# arguments: folder, patch
apply_patch = patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$(2) | tee $(1)/$(notdir $(2)).log; \
    if grep -q "^Hunk" $(1)/$(notdir $(2)).log; then echo "error: $(2) does not apply cleanly"; exit 1; fi

a1-sources: a1-sources-selftest
	rm -rf $(A1_SOURCES)/rtl $(A1_SOURCES)/tb
	mkdir -p $(A1_SOURCES)
	cp -r rtl tb $(A1_SOURCES)/
	$(call apply_patch,$(A1_SOURCES),eco/a1_rtl.patch)
	if [ -f eco/a1_bench.patch ]; then $(call apply_patch,$(A1_SOURCES),eco/a1_bench.patch); fi

# the RTL patch with its first hunk one line off must be refused
.PHONY: a1-sources-selftest
a1-sources-selftest:
	rm -rf build/a1_selftest
	mkdir -p build/a1_selftest
	cp -r rtl build/a1_selftest/
	if ($(call apply_patch,build/a1_selftest,tests/cases/a1_patch/offset.patch)) > build/a1_selftest/offset.out; then \
	    echo "error: a patch that applies only with an offset is accepted"; exit 1; fi
	grep -Fx "error: tests/cases/a1_patch/offset.patch does not apply cleanly" build/a1_selftest/offset.out

a1-synth: $(A1_DIR)/synth.v

$(A1_DIR)/synth.inputs: a1-sources flow/config.tcl flow/synth.tcl FORCE
	@mkdir -p $(A1_DIR)
	@{ sha256sum $(A1_RTL_FILES) flow/config.tcl flow/synth.tcl; yosys -V; } > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(A1_DIR)/synth.v: $(A1_DIR)/synth.inputs
	BUILD_DIR=$(A1_DIR) RTL_FILES="$(A1_RTL_FILES)" yosys -q -l $(A1_DIR)/synth.log -c flow/synth.tcl

# metal-only patch of A1 onto the spare cells of the kit update's ECO database
# ECO_DIR may name a finished ECO run elsewhere, because the target builds nothing upstream of it. The sign-off's
# equivalence check then compares the unrouted patched netlist with the A1 synthesis from a run-time configuration.
A1_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
A1_MACRO_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
A1_CASES := tests/cases/a1_patch
A1_COMPARE := python3 eco/netsim.py --liberty $(A1_LIBERTY) --registers $(A1_CASES)/spare_registers.txt \
    --inserted 'scan_out*'

a1-patch: a1-patch-selftest $(A1_DIR)/patched.odb

$(A1_DIR)/patch.inputs: $(A1_DIR)/synth.v $(ECO_DIR)/final.odb eco/a1_patch.py eco/netsim.py flow/spare_reach.py FORCE
	@mkdir -p $(A1_DIR)
	@{ sha256sum $(filter-out FORCE,$^); openroad -version; } > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(A1_DIR)/patched.odb $(A1_DIR)/changed_nets.txt &: $(A1_DIR)/patch.inputs
	test -f $(ECO_DIR)/final.odb || { echo "error: $(ECO_DIR)/final.odb is missing"; exit 1; }
	$(OPENROAD_PYTHON) eco/a1_patch.py --database $(ECO_DIR)/final.odb --synth $(A1_DIR)/synth.v --out $(A1_DIR) \
	    --liberty $(A1_LIBERTY) --lef $(A1_MACRO_LEF) --inserted 'scan_out*' | tee $(A1_DIR)/patch.log
	sed -e 's|^design = "design.json"$$|design = "design_a1.json"|' -e 's|^synth = .*|synth = "$(A1_DIR)/synth.v"|' \
	    -e 's|^odb = .*|odb = "$(A1_DIR)/patched.odb"|' -e 's|^gds = .*|gds = "$(A1_DIR)/patched.gds"|' \
	    signoff/$(DESIGN).toml > $(A1_DIR)/equiv.toml
	grep -qx 'odb = "$(A1_DIR)/patched.odb"' $(A1_DIR)/equiv.toml
	signoff run $(A1_DIR)/equiv.toml --only equiv --out build/signoff/a1_patch_equiv

# the compare must pass the small patched netlist and refuse it with the rewire of a spare flop's D left out
.PHONY: a1-patch-selftest
a1-patch-selftest:
	@mkdir -p $(A1_DIR)
	$(A1_COMPARE) $(A1_CASES)/reference.v $(A1_CASES)/patched.v > $(A1_DIR)/patch_selftest.log
	if $(A1_COMPARE) $(A1_CASES)/reference.v $(A1_CASES)/missing_rewire.v > $(A1_DIR)/patch_selftest.log; then \
	    echo "error: the compare accepts a patch with one rewire left out"; exit 1; fi
	grep -Fx "error: register u_sync.stage1_q next state differs" $(A1_DIR)/patch_selftest.log
