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
ci: workdir-selftest
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/5_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/5_place.odb --out build/signoff/ci_early

# input stamps
# a fresh checkout gives every file a new time, so each stage is keyed to the content of its inputs and the tools
$(BUILD_DIR)/%.inputs: FORCE
	@mkdir -p $(BUILD_DIR)
	@{ sha256sum $(filter-out FORCE,$^); yosys -V; openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

.PHONY: stitch cts route final gds

stitch: $(BUILD_DIR)/6_stitch.odb
cts: $(BUILD_DIR)/7_cts.odb
route: $(BUILD_DIR)/8_route.odb
final: $(BUILD_DIR)/final.gds
gds: final

$(BUILD_DIR)/6_stitch.inputs: $(BUILD_DIR)/5_place.odb flow/config.tcl flow/corners.tcl flow/stitch.py \
    scripts/check_chains.py \
    constraints/flow.sdc constraints/func.sdc
$(BUILD_DIR)/7_cts.inputs: $(BUILD_DIR)/6_stitch.odb flow/config.tcl flow/corners.tcl flow/cts.tcl \
    flow/clock_sinks.tcl scripts/report_clocks.tcl scripts/report_slack.tcl constraints/flow.sdc constraints/func.sdc
$(BUILD_DIR)/8_route.inputs: $(BUILD_DIR)/7_cts.odb flow/config.tcl flow/corners.tcl flow/route.tcl flow/fix.tcl \
    flow/macro_pins.tcl \
    scripts/report_clocks.tcl scripts/report_slack.tcl constraints/flow.sdc constraints/func.sdc
$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/8_route.odb flow/config.tcl flow/final.tcl flow/stream.py flow/picture.py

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
# the hand-off views and the late kit update's ECO with its own sign-off follow
.PHONY: signoff
SIGNOFF_FLAGS ?=

signoff: $(BUILD_DIR)/final.gds
	status=0; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) $(SIGNOFF_FLAGS) || status=1; \
	python3 scripts/scan_sim.py $(BUILD_DIR)/final.v $(BUILD_DIR)/chains.txt || status=1; \
	python3 scripts/xcheck.py $(BUILD_DIR)/final.v || status=1; \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/final.odb || status=1; \
	$(OPENROAD_PYTHON) scripts/check_chains.py $(BUILD_DIR)/final.odb $(BUILD_DIR)/chains.txt || status=1; \
	$(OPENROAD_PYTHON) scripts/feed_points.py $(BUILD_DIR)/final.odb $(BUILD_DIR)/feeds.toml && \
	    cmp $(BUILD_DIR)/feeds.toml signoff/$(DESIGN).feeds.toml || status=1; \
	for corner in slow typ fast; do \
	    CORNER=$$corner $(OPENROAD) scripts/report_clock_corner.tcl > $(BUILD_DIR)/clocks_$$corner.log || status=1; \
	done; \
	$(call check_workdir,$(BUILD_DIR)/route_workdir.txt) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) handoff-eco || status=1; \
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

scan-sim: $(SCAN_NETLIST)
	python3 scripts/scan_sim.py $(SCAN_NETLIST) $(SCAN_CHAINS)

# hand-off views
# one OpenROAD session a view, because with two corners loaded the fast model takes the slow corner's delays
.PHONY: handoff handoff-selftest
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).lef $(foreach corner,slow typ fast,$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_CHECK := $(PYTHON_EXE) scripts/check_handoff.py
HANDOFF_CASES := tests/cases/handoff
HANDOFF_CASE_FILES := --netlist $(HANDOFF_CASES)/$(DESIGN).v --def $(HANDOFF_CASES)/$(DESIGN).def \
    --slow $(HANDOFF_CASES)/$(DESIGN)_slow.lib --typ $(HANDOFF_CASES)/$(DESIGN)_typ.lib

handoff: handoff-selftest $(HANDOFF_VIEWS) $(BUILD_DIR)/final.v $(BUILD_DIR)/final.def
	$(HANDOFF_CHECK) --netlist $(BUILD_DIR)/final.v --def $(BUILD_DIR)/final.def --lef $(HANDOFF_DIR)/$(DESIGN).lef \
	    --slow $(HANDOFF_DIR)/$(DESIGN)_slow.lib --typ $(HANDOFF_DIR)/$(DESIGN)_typ.lib \
	    --fast $(HANDOFF_DIR)/$(DESIGN)_fast.lib | tee $(HANDOFF_DIR)/check.log

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def: $(BUILD_DIR)/final.gds ;

$(BUILD_DIR)/handoff.inputs: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.odb flow/config.tcl flow/handoff.tcl \
    constraints/func.sdc

$(HANDOFF_DIR)/$(DESIGN).lef: $(BUILD_DIR)/handoff.inputs
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=lef $(OPENROAD) flow/handoff.tcl | tee $(HANDOFF_DIR)/lef.log

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/handoff.inputs
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$* $(OPENROAD) flow/handoff.tcl | tee $(HANDOFF_DIR)/$*.log

# the check must pass on the small views and reject a LEF without a pin and a fast model with slow delays
handoff-selftest:
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_CHECK) $(HANDOFF_CASE_FILES) --lef $(HANDOFF_CASES)/$(DESIGN).lef --fast $(HANDOFF_CASES)/$(DESIGN)_fast.lib
	if $(HANDOFF_CHECK) $(HANDOFF_CASE_FILES) --lef $(HANDOFF_CASES)/missing_pin.lef \
	    --fast $(HANDOFF_CASES)/$(DESIGN)_fast.lib > $(HANDOFF_DIR)/selftest_missing_pin.log; then \
	    echo "error: the check accepts a LEF without the pin of kp_data[1]"; exit 1; fi
	grep -F "port kp_data[1] has no pin" $(HANDOFF_DIR)/selftest_missing_pin.log
	if $(HANDOFF_CHECK) $(HANDOFF_CASE_FILES) --lef $(HANDOFF_CASES)/$(DESIGN).lef \
	    --fast $(HANDOFF_CASES)/fast_with_slow_delays.lib > $(HANDOFF_DIR)/selftest_fast_with_slow_delays.log; then \
	    echo "error: the check accepts a fast model with the slow corner's delays"; exit 1; fi
	grep -F "not fast < typ < slow" $(HANDOFF_DIR)/selftest_fast_with_slow_delays.log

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
	    $$P/IHP_rcx_patterns.rules $$P/setRC.tcl $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT_UPDATE_DIR)/banned.txt: $(KIT_UPDATE_DIR)/kit.inputs
	$(PYTHON_EXE) eco/kit_update.py $(KIT_UPDATE_DIR)

$(ECO_DIR)/eco.inputs: $(BUILD_DIR)/final.gds $(KIT_UPDATE_DIR)/banned.txt eco/eco.tcl eco/check_banned.tcl \
    flow/config.tcl flow/corners.tcl flow/clock_sinks.tcl flow/macro_pins.tcl flow/stream.py flow/picture.py \
    constraints/flow.sdc constraints/func.sdc FORCE
	@mkdir -p $(ECO_DIR)
	@{ sha256sum $(filter-out FORCE,$^) $(BUILD_DIR)/final.odb; openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/final.gds: $(ECO_DIR)/eco.inputs
	$(OPENROAD) eco/eco.tcl | tee $(ECO_DIR)/eco.log
	BUILD_DIR=$(ECO_DIR) $(PYTHON_EXE) flow/stream.py $(ECO_DIR)/final.def $@
	$(PYTHON_EXE) flow/picture.py $(ECO_DIR)/final.def $(ECO_DIR)/final.png

# hand-off views of the ECO database, timed with the updated kit
.PHONY: handoff-eco
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

handoff-eco: handoff-selftest $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_HANDOFF_DIR)
	for view in lef slow typ fast; do \
	    BUILD_DIR=$(ECO_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_VIEW=$$view HANDOFF_KIT_DIR=$(KIT_UPDATE_DIR) \
	        HANDOFF_SPEF=final $(OPENROAD) flow/handoff.tcl > $(ECO_HANDOFF_DIR)/$$view.log; \
	done
	$(HANDOFF_CHECK) --netlist $(ECO_DIR)/final.v --def $(ECO_DIR)/final.def --lef $(ECO_HANDOFF_DIR)/$(DESIGN).lef \
	    --slow $(ECO_HANDOFF_DIR)/$(DESIGN)_slow.lib --typ $(ECO_HANDOFF_DIR)/$(DESIGN)_typ.lib \
	    --fast $(ECO_HANDOFF_DIR)/$(DESIGN)_fast.lib | tee $(ECO_HANDOFF_DIR)/check.log

signoff-eco: $(ECO_DIR)/final.gds
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml --out build/signoff/$(DESIGN)_eco $(SIGNOFF_FLAGS) || status=1; \
	python3 scripts/scan_sim.py $(ECO_DIR)/final.v $(BUILD_DIR)/chains.txt || status=1; \
	python3 scripts/xcheck.py $(ECO_DIR)/final.v || status=1; \
	$(call check_workdir,$(ECO_DIR)/eco_workdir.txt) || status=1; \
	exit $$status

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
