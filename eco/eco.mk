# release 1.2: the ECO on release 1.1's routed database, from patched copies of the sources
ECO_OUT     := $(BUILD)/$(DESIGN)_eco
ECO_SRC     := $(ECO_OUT)/src
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CASES   ?= status_flags status_meet
ECO_ENV      = LANES=$(LANES) THREADS=$(THREADS) OUT=$(ECO_OUT) RULES=$(RULES) UTILIZATION=$(UTILIZATION) $(PNR_HOOKS)
# the make call for a target of the block on the ECO's layout and sources
ECO_MAKE     = $(MAKE) OUT=$(ECO_OUT) RTL="$(ECO_RTL)"

.PHONY: eco eco-sources eco-model-test eco-bench eco-own-checks eco-compliance eco-reserved-probe eco-checks \
	eco-equivalence eco-views eco-antenna-strict

# rules for the ECO's files stand only in the make call of the base build, since a call with
# OUT at the ECO's folder would find them again under the base rules' names
ifeq ($(OUT),$(BUILD)/$(DESIGN))

include tools/eco.mk

eco: $(ECO_OUT)/final.gds
eco-sources: $(ECO_OUT)/design.json

$(ECO_OUT)/design.json: $(ECO_PATCHES) eco/design.py design.json $(RTL) $(wildcard tb/*.sv model/*.py) \
		$(shell find tests/cases eco/cases -type f 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	if test -d eco/cases; then cp -r eco/cases/. $(ECO_SRC)/tests/cases/; fi
	python3 eco/design.py design.json $(ECO_SRC) $(ECO_CASES) > $@

# the patched model's unit tests, in the copy
eco-model-test: $(ECO_OUT)/design.json
	python3 -m pytest $(ECO_SRC)/model -q -p no:cacheprovider

# every case of the testbench on the patched RTL, as sign-off runs them
eco-bench: $(ECO_OUT)/design.json
	signoff run signoff/$(DESIGN)_eco.toml -D root=$(BUILD) --only design,bench --out $(BUILD)/signoff/eco-bench -j 1

# the patched RTL through release 1.1's synthesis script
$(ECO_OUT)/synth/$(DESIGN).v: $(ECO_OUT)/design.json tools/synth.tcl $(SYNTH_SDC) constraints/$(DESIGN)_common.sdc
	$(ECO_MAKE) synth

# the cones, with the logic that release 1.1's routed netlist already holds taken from there
$(ECO_OUT)/cones.tcl: eco/cones.py $(ECO_OUT)/synth/$(DESIGN).v $(OUT)/8_final.odb $(ECO_OUT)/changed_registers.txt
	python3 eco/cones.py $(ECO_OUT)/synth/$(DESIGN).v $(OUT)/final.v $(firstword $(SLOW_LIBS)) \
		$(ECO_OUT)/changed_registers.txt $@

$(ECO_OUT)/8_final.odb: eco/eco.tcl flow/routed.tcl flow/clock_source.tcl $(HOOK_FILES) $(COMMON_TCL) $(SDC_FILES) \
		$(RULES)/padding.tcl $(OUT)/8_final.odb $(ECO_OUT)/cones.tcl
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	BASE_DB=$(OUT)/8_final.odb CONES=$(ECO_OUT)/cones.tcl $(ECO_ENV) $(PNR) eco/eco.tcl > $(ECO_OUT)/logs/eco.log 2>&1 \
		|| { tail -25 $(ECO_OUT)/logs/eco.log; exit 1; }
	@grep -h "^eco:" $(ECO_OUT)/logs/eco.log

$(ECO_OUT)/final.gds: flow/gds.py $(ECO_OUT)/8_final.odb
	$(PYTHON) flow/gds.py $(ECO_OUT)/final.def $@ $(DESIGN) $(SRAM_MASTERS) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
		> $(ECO_OUT)/logs/gds.log 2>&1 \
		|| { tail -25 $(ECO_OUT)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_OUT)/logs/gds.log

# the own checks of the ECO's layout, as for the base
eco-own-checks: eco
	scripts/listed_miss.sh eco-compliance $(MAKE) eco-compliance
	scripts/listed_miss.sh eco-reserved-probe $(MAKE) eco-reserved-probe
	scripts/listed_miss.sh eco-checks $(MAKE) eco-checks
	scripts/listed_miss.sh eco-equivalence $(MAKE) eco-equivalence

eco-compliance: eco
	$(ECO_MAKE) compliance

eco-reserved-probe: eco
	$(ECO_MAKE) reserved-probe

eco-checks: eco
	$(MAKE) checks RTL="$(ECO_RTL)" CHECK_DB=$(ECO_OUT)/8_final.odb CHECK_OUT=$(BUILD)/checks_eco CLOCK_WIRES=extract

eco-equivalence: eco
	$(ECO_MAKE) equivalence EQ_NETLIST=$(ECO_OUT)/final.v

# the ECO keeps the pins and the outline, so its abstract must equal release 1.1's
eco-views: eco $(VIEWS_DIR)/$(DESIGN).lef
	$(ECO_MAKE) views
	cmp $(VIEWS_DIR)/$(DESIGN).lef $(ECO_OUT)/views/$(DESIGN).lef \
		&& echo "eco-views: the ECO's abstract equals release 1.1's"

eco-antenna-strict: $(ECO_OUT)/final.gds flow/antenna_strict.py
	python3 flow/antenna_strict.py $(ECO_OUT)/final.gds $(DESIGN) $(ANTENNA_OUT)/eco 4

endif
