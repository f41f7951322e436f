# otranto block build
LANES   ?= 4
THREADS ?= 8
BUILD   ?= build
DESIGN  := otranto
OUT     := $(BUILD)/$(DESIGN)

RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

include tools/tools.mk
include tools/checks.mk

RULES       := $(BUILD)/rules
LOGS        := $(OUT)/logs
REPORTS     := $(OUT)/reports
UTILIZATION ?=
IMAGE_TOOL  ?= openroad -exit -no_init
FLOW_ENV     = LANES=$(LANES) THREADS=$(THREADS) OUT=$(OUT) RULES=$(RULES) UTILIZATION=$(UTILIZATION) $(PNR_HOOKS)
COMMON_TCL  := flow/settings.tcl
SDC_FILES   := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_common.sdc

# run one stage script, keep its log, show its end when it fails; a fourth argument sets more
# environment for the stage
define stage
	@mkdir -p $(LOGS) $(REPORTS)
	$(4) $(FLOW_ENV) $(PNR) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -25 $(LOGS)/$(2).log; exit 1; }
	@grep -h "^$(3):" $(LOGS)/$(2).log || true
endef

.PHONY: all synth rules floorplan scan pdn place cts grt route final gds views image congestion-image check-floorplan compliance reserved-probe clean
all: gds views

synth: $(OUT)/synth/$(DESIGN).v
rules: $(RULES)/padding.tcl
floorplan: $(OUT)/1_floorplan.odb
scan: $(OUT)/2_scan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb $(REPORTS)/place.png
cts: $(OUT)/5_cts.odb
grt: $(OUT)/6_grt.odb
route: $(OUT)/7_route.odb
final: $(OUT)/8_final.odb
gds: $(OUT)/final.gds $(REPORTS)/route.png
image: $(REPORTS)/place.png $(REPORTS)/route.png

# cells, flip-flops and area of each unit in the synthesized netlist, by instance name
.PHONY: unit-report
unit-report: $(REPORTS)/synth_units.rpt

$(REPORTS)/synth_units.rpt: flow/unit_report.tcl flow/units.tcl $(OUT)/synth/$(DESIGN).v
	@mkdir -p $(REPORTS)
	tclsh flow/unit_report.tcl $(OUT)/synth/$(DESIGN).v $(SLOW_LIBS) > $@
	@cat $@

$(RULES)/padding.tcl: flow/rules.tcl $(COMMON_TCL)
	$(call stage,flow/rules.tcl,0_rules,rules)

$(OUT)/1_floorplan.odb: flow/floorplan.tcl flow/units.tcl flow/scan_map.tcl $(COMMON_TCL) \
		$(OUT)/synth/$(DESIGN).v $(RULES)/padding.tcl
	$(call stage,flow/floorplan.tcl,1_floorplan,floorplan)
	@cat $(REPORTS)/floorplan.rpt

$(OUT)/2_scan.odb: flow/scan_swap.tcl flow/scan_map.tcl $(COMMON_TCL) $(OUT)/1_floorplan.odb
	$(call stage,flow/scan_swap.tcl,2_scan,scan)

$(OUT)/3_pdn.odb: flow/pdn.tcl $(COMMON_TCL) $(OUT)/2_scan.odb $(RULES)/padding.tcl
	$(call stage,flow/pdn.tcl,3_pdn,pdn)
	@cat $(REPORTS)/pdn.rpt

$(OUT)/4_place.odb: flow/place.tcl flow/units.tcl flow/scan_stitch.tcl flow/clock_source.tcl flow/scan_enable.tcl $(COMMON_TCL) \
		$(OUT)/3_pdn.odb $(SDC_FILES)
	$(call stage,flow/place.tcl,4_place,place)
	@cat $(REPORTS)/place_runtime.rpt $(REPORTS)/place_regions.rpt
	@head -3 $(REPORTS)/place_timing.rpt

$(OUT)/5_cts.odb: flow/cts.tcl $(COMMON_TCL) $(OUT)/4_place.odb $(SDC_FILES)
	$(call stage,flow/cts.tcl,5_cts,cts)

$(OUT)/6_grt.odb: flow/grt.tcl flow/clock_source.tcl $(HOOK_FILES) $(COMMON_TCL) $(OUT)/5_cts.odb $(SDC_FILES)
	$(call stage,flow/grt.tcl,6_grt,grt)

$(OUT)/7_route.odb: flow/route.tcl flow/clock_source.tcl $(HOOK_FILES) $(COMMON_TCL) $(OUT)/6_grt.odb $(SDC_FILES)
	$(call stage,flow/route.tcl,7_route,route)

SRAM_MASTERS := $(foreach size,$(MACRO_SIZES),RM_IHPSG13_1P_$(size)_c2_bm_bist)
PYTHON ?= $(or $(PYTHON_EXE),python3)
# the technology and cell LEFs as the flow settings name them, from the rules stage's report
TECH_LEF = $(shell sed -n 's/^technology //p' $(RULES)/rules.rpt 2>/dev/null)
CELL_LEF = $(shell sed -n 's/^cells //p' $(RULES)/rules.rpt 2>/dev/null)

$(OUT)/8_final.odb: flow/final.tcl flow/routed.tcl flow/clock_source.tcl $(HOOK_FILES) $(COMMON_TCL) $(OUT)/7_route.odb $(SDC_FILES)
	$(call stage,flow/final.tcl,8_final,final)
	@cat $(REPORTS)/final.rpt

$(OUT)/final.gds: flow/gds.py $(OUT)/8_final.odb
	$(PYTHON) flow/gds.py $(OUT)/final.def $@ $(DESIGN) $(SRAM_MASTERS) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
		> $(LOGS)/gds.log 2>&1 \
		|| { tail -25 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log

# hand-off views, each from a session of its own: the abstract, the constraints of each mode with the
# clock arrivals resolved, and a timing view of each mode at each corner
VIEWS_DIR := $(OUT)/views
VIEWS_CHECK := $(OUT)/views_check
MODES := func shift
CORNERS := slow typ fast
TIMING_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).lef $(foreach mode,$(MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) $(TIMING_VIEWS)
VIEW_INPUTS := flow/views.tcl $(COMMON_TCL) $(OUT)/8_final.odb $(SDC_FILES) constraints/$(DESIGN)_shift.sdc
RECOVERY_ARCS := rst_n:clk ring_rst_n:ring_clk
check_views = python3 flow/check_views.py $(1) $(OUT)/final.def $(DESIGN) $(RULES)/reserved_tracks.tcl $(TECH_LEF) \
	--recovery $(RECOVERY_ARCS)
CHECK_VIEWS = $(call check_views,$(VIEWS_DIR))
# the router's design rule check of a wire on every reserved track over the abstract
ABSTRACT_PROBE = $(FLOW_ENV) $(PNR) flow/abstract_probe.tcl

$(VIEWS_DIR)/$(DESIGN).lef: flow/views.tcl $(COMMON_TCL) $(OUT)/8_final.odb
	$(call stage,flow/views.tcl,9_views_abstract,views,VIEW=abstract)

# the abstract as the router writes it, every layer in use obstructed over the die
$(VIEWS_CHECK)/$(DESIGN)_whole_layers.lef: $(VIEWS_DIR)/$(DESIGN).lef
	@test -f $@

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEW_INPUTS)
	$(call stage,flow/views.tcl,9_views_$*,views,VIEW=$*)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_INPUTS)
	$(call stage,flow/views.tcl,9_views_$*,views,VIEW=$*)

.PHONY: views-check views-top views-probes
views: views-check views-top views-probes

views-check: $(VIEW_FILES) flow/check_views.py flow/abstract_probe.tcl flow/reserved_wires.tcl
	$(CHECK_VIEWS)
	@mkdir -p $(LOGS)
	$(ABSTRACT_PROBE) > $(LOGS)/abstract_probe.log 2>&1; status=$$?; \
		grep -h "^abstract:" $(LOGS)/abstract_probe.log || tail -20 $(LOGS)/abstract_probe.log; exit $$status

# a bare top with the block from its abstract, read by the router one mode and corner a session
TOP_DIR := $(VIEWS_CHECK)/top
TOP_READ = $(FLOW_ENV) TOP_DIR=$(TOP_DIR) $(PNR) flow/top_read.tcl

$(TOP_DIR)/$(DESIGN)_top.v: flow/top_shell.py $(VIEW_FILES)
	python3 flow/top_shell.py $(VIEWS_DIR)/$(DESIGN).lef $(DESIGN) $(TOP_DIR) \
		$(foreach mode,$(MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)

views-top: $(TOP_DIR)/$(DESIGN)_top.v flow/top_read.tcl
	@mkdir -p $(LOGS)
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
		log=$(LOGS)/top_$${mode}_$$corner.log; \
		MODE=$$mode CORNER=$$corner $(TOP_READ) > $$log 2>&1 || status=1; \
		grep -h "^top:" $$log || { tail -20 $$log; status=1; }; \
	done; done; exit $$status

# the checks on bad inputs, which each must fail: the abstract with Metal5 obstructed over the whole
# die, the bare top with one pin taken out of the abstract (BAD_PIN), and a copy of the views whose
# ALTERED_VIEW gives ring_clk's minimum period as a simple attribute, which the check does not read
BAD_PIN ?= rec_valid
ALTERED_VIEW ?= $(DESIGN)_func_slow.lib
ALTERED_DIR := $(VIEWS_CHECK)/altered
ALTER_VIEW = s/(related_pin : "ring_clk";\n\s*timing_type : minimum_period;\n\s*rise_constraint\(scalar\) \{\n\s*)values\(("[^"]*")\);/$$1values : $$2;/ \
	or die "views-probe: FAIL, $(ALTERED_VIEW) has no minimum period arc of ring_clk to alter\n"
views-probes: $(VIEWS_CHECK)/$(DESIGN)_whole_layers.lef $(TOP_DIR)/$(DESIGN)_top.v flow/check_views.py \
		flow/abstract_probe.tcl flow/reserved_wires.tcl flow/top_read.tcl
	$(CHECK_VIEWS) --abstract $(VIEWS_CHECK)/$(DESIGN)_whole_layers.lef > $(VIEWS_CHECK)/whole_layers.txt; \
		status=$$?; cat $(VIEWS_CHECK)/whole_layers.txt; \
		test $$status -eq 1 && grep -q "^views: FAIL .* reserved Metal5 tracks are blocked" $(VIEWS_CHECK)/whole_layers.txt \
		|| { echo "views-probe: FAIL, the check passed the whole-die Metal5 obstruction (exit $$status)"; exit 1; }
	ABSTRACT=$(VIEWS_CHECK)/$(DESIGN)_whole_layers.lef $(ABSTRACT_PROBE) > $(LOGS)/abstract_probe_whole_layers.log 2>&1; \
		status=$$?; grep -h "^abstract:" $(LOGS)/abstract_probe_whole_layers.log; \
		test $$status -eq 1 && grep -q "^abstract: .* [1-9][0-9]* design rule markers" $(LOGS)/abstract_probe_whole_layers.log \
		|| { echo "views-probe: FAIL, the router found no marker over the whole-die Metal5 obstruction (exit $$status)"; exit 1; }
	perl -0pe 's/^  PIN $(BAD_PIN)\n.*?^  END $(BAD_PIN)\n//ms' $(VIEWS_DIR)/$(DESIGN).lef \
		> $(VIEWS_CHECK)/$(DESIGN)_without_$(BAD_PIN).lef
	MODE=func CORNER=slow ABSTRACT=$(VIEWS_CHECK)/$(DESIGN)_without_$(BAD_PIN).lef $(TOP_READ) \
		> $(LOGS)/top_without_$(BAD_PIN).log 2>&1; status=$$?; grep -h "^top:" $(LOGS)/top_without_$(BAD_PIN).log; \
		test $$status -ne 0 && grep -q "^top: FAIL .*$(BAD_PIN)" $(LOGS)/top_without_$(BAD_PIN).log \
		|| { echo "views-probe: FAIL, the top read passed an abstract without $(BAD_PIN) (exit $$status)"; exit 1; }
	rm -rf $(ALTERED_DIR) && mkdir -p $(ALTERED_DIR) && cp $(VIEW_FILES) $(ALTERED_DIR)
	perl -0777 -pi -e '$(ALTER_VIEW)' $(ALTERED_DIR)/$(ALTERED_VIEW)
	$(call check_views,$(ALTERED_DIR)) > $(VIEWS_CHECK)/altered_view.txt; \
		status=$$?; grep -h "^views: FAIL" $(VIEWS_CHECK)/altered_view.txt; \
		test $$status -eq 1 && grep -q "^views: FAIL .*/$(ALTERED_VIEW) line [0-9]* 'values : .*' is not read" $(VIEWS_CHECK)/altered_view.txt \
		|| { echo "views-probe: FAIL, the check passed $(ALTERED_VIEW) with an unread values line (exit $$status)"; exit 1; }
	@echo "views-probe: PASS, the view check and the router failed the whole-die Metal5 obstruction, the top read failed without $(BAD_PIN), and the view check failed an unread line of $(ALTERED_VIEW)"

# a picture of the layout; the first argument names the log, the second sets the picture's inputs
define image
	QT_QPA_PLATFORM=offscreen OUT=$(OUT) $(2) $(IMAGE_TOOL) flow/image.tcl > $(LOGS)/$(1).log 2>&1 \
		|| { tail -25 $(LOGS)/$(1).log; exit 1; }
endef

$(REPORTS)/route.png: flow/image.tcl $(OUT)/8_final.odb
	$(call image,route_image,IMAGE_DEF=$(OUT)/final.def IMAGE=$@)

# the README's picture of the routed block, committed
.PHONY: doc-image
doc-image: flow/image.tcl $(OUT)/8_final.odb
	$(call image,doc_image,IMAGE_DEF=$(OUT)/final.def IMAGE_WIDTH=900 IMAGE=doc/images/$(DESIGN)_route.png)

# the router's congestion map of the global route; the heat map needs a window, kept offscreen
CONGESTION_TOOL ?= openroad -gui -no_init
$(REPORTS)/congestion.png: flow/congestion_image.tcl $(OUT)/6_grt.odb
	QT_QPA_PLATFORM=offscreen OUT=$(OUT) RULES=$(RULES) THREADS=$(THREADS) IMAGE=$@ $(CONGESTION_TOOL) flow/congestion_image.tcl \
		> $(LOGS)/congestion_image.log 2>&1 || { tail -25 $(LOGS)/congestion_image.log; exit 1; }
	@test -s $@ && test -s $(REPORTS)/congestion.csv

congestion-image: $(REPORTS)/congestion.png

$(REPORTS)/place.png: flow/image.tcl $(OUT)/4_place.odb
	$(call image,image,)

check-floorplan: $(OUT)/4_place.odb
	$(FLOW_ENV) $(PNR) flow/check_targets.tcl > $(LOGS)/check_targets.log 2>&1; status=$$?; \
		grep -h "^check:" $(LOGS)/check_targets.log || tail -25 $(LOGS)/check_targets.log; exit $$status

compliance: $(OUT)/8_final.odb flow/compliance.tcl
	$(FLOW_ENV) $(PNR) flow/compliance.tcl > $(LOGS)/compliance.log 2>&1; status=$$?; \
		grep -h "^compliance:" $(LOGS)/compliance.log || tail -25 $(LOGS)/compliance.log; exit $$status

# a minimum-width Metal5 wire on every reserved track of the routed block, checked for design rules
reserved-probe: $(OUT)/8_final.odb flow/reserved_probe.tcl flow/reserved_wires.tcl
	$(FLOW_ENV) $(PNR) flow/reserved_probe.tcl > $(LOGS)/reserved_probe.log 2>&1; status=$$?; \
		grep -h "^probe:" $(LOGS)/reserved_probe.log || tail -25 $(LOGS)/reserved_probe.log; exit $$status

clean:
	rm -rf $(OUT)

SIGNOFF := signoff run signoff/$(DESIGN).toml

# the own checks of the routed block; a miss passes only where signoff/pending lists it
.PHONY: own-checks
own-checks: gds
	scripts/listed_miss.sh compliance $(MAKE) compliance
	scripts/listed_miss.sh reserved-probe $(MAKE) reserved-probe
	scripts/listed_miss.sh checks $(MAKE) checks CHECK_DB=$(OUT)/8_final.odb CLOCK_WIRES=extract
	scripts/listed_miss.sh equivalence $(MAKE) equivalence EQ_NETLIST=$(OUT)/final.v

# the stricter antenna reading of the routed GDS (flow/antenna_strict.py), about an hour on one core
ANTENNA_OUT := $(BUILD)/antenna
.PHONY: antenna-strict antenna-probe
antenna-strict: $(OUT)/final.gds flow/antenna_strict.py
	python3 flow/antenna_strict.py $(OUT)/final.gds $(DESIGN) $(ANTENNA_OUT)/block 4

# the same check on two inverters: it must pass a small plate on the input, and fail a large one
# that only a higher metal joins to its driver, which the kit's own deck passes
antenna-probe: flow/antenna_strict.py flow/antenna_probe_gds.py
	@mkdir -p $(ANTENNA_OUT)
	$(PYTHON) flow/antenna_probe_gds.py clean $(ANTENNA_OUT)/clean.gds
	python3 flow/antenna_strict.py $(ANTENNA_OUT)/clean.gds antenna_probe $(ANTENNA_OUT)/clean 1
	$(PYTHON) flow/antenna_probe_gds.py late_driver $(ANTENNA_OUT)/late_driver.gds
	python3 flow/antenna_strict.py $(ANTENNA_OUT)/late_driver.gds antenna_probe $(ANTENNA_OUT)/late_driver 1 \
		> $(ANTENNA_OUT)/late_driver.txt; status=$$?; cat $(ANTENNA_OUT)/late_driver.txt; \
		test $$status -eq 1 && grep -q "^antenna-strict: Ant.b_Metal2 " $(ANTENNA_OUT)/late_driver.txt \
		|| { echo "antenna-probe: FAIL, the check did not find the Metal2 plate (exit $$status)"; exit 1; }
	@echo "antenna-probe: PASS, the small plate passed and the large one failed on Metal2"

# the proof of bit sync's end flag on one lane (formal/), run on a copy of the lane's RTL with the
# properties included at the end of lane.sv; the reader takes no concurrent assertion, so the two in
# lane.sv and lane_cic.sv are taken out of the copy and stated again beside the properties
PROOF_OUT     := $(BUILD)/proof
PROOF_SRC     := $(PROOF_OUT)/src
PROOF_RTL     ?= rtl
PROOF_TIMEOUT ?= 900
PROOF_COPIES  := clock_gate sincos_table lane_rotator lane_mixer sram_512x32 lane_loop lane_control lane_sync
PROOF_SBY      = (cd $(PROOF_SRC) && timeout $(PROOF_TIMEOUT) sby -f -j 2 -d $(abspath $(PROOF_OUT))/$(1) done_flag.sby $(1)) \
	> $(PROOF_OUT)/$(1).log 2>&1
.PHONY: proof proof-sources

proof-sources: formal/done_flag.sby formal/lane_proof.v formal/lane_properties.svh tests/models/sg13g2_slgcp_1.v
	rm -rf $(PROOF_OUT)
	mkdir -p $(PROOF_SRC)
	cp $(foreach name,$(PROOF_COPIES),$(PROOF_RTL)/$(name).sv) $^ $(PROOF_SRC)
	perl -0777 -p \
		-e 's/^ *assert property \(.*? strobe \|-> sync_quiet\)\n *else .*?;\n//ms' \
		-e '    or die "proof: no strobe assertion in $(PROOF_RTL)/lane.sv\n";' \
		-e 's/^endmodule\s*\z/`include "lane_properties.svh"\n\nendmodule\n/m' \
		-e '    or die "proof: no endmodule at the end of $(PROOF_RTL)/lane.sv\n";' \
		$(PROOF_RTL)/lane.sv > $(PROOF_SRC)/lane.sv
	perl -0777 -p \
		-e 's/^ *assert property \(.*? in_valid \|-> .*?\)\n *else .*?;\n//ms' \
		-e '    or die "proof: no decimator assertion in $(PROOF_RTL)/lane_cic.sv\n";' \
		$(PROOF_RTL)/lane_cic.sv > $(PROOF_SRC)/lane_cic.sv

# the proof must pass, and must not pass with strobes 15 cycles apart; a crash, a time-out or a
# result that cannot be read fails
PROOF_FAILED_AT = sed -n 's/.*summary: *failed assertion .* at \([^ ]*\).*/\1/p' $(PROOF_OUT)/$(1).log | head -1

proof: proof-sources
	$(call PROOF_SBY,prove); status=$$?; grep -h "summary: \|DONE" $(PROOF_OUT)/prove.log | tail -8; \
		test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" $(PROOF_OUT)/prove.log \
		|| { echo "proof: FAIL, the end-flag proof did not pass (exit $$status)"; exit 1; }
	@echo "proof: PASS, c_valid and done in bit sync are never both high outside a clear"
	$(call PROOF_SBY,spacing15); status=$$?; grep -h "summary: \|DONE" $(PROOF_OUT)/spacing15.log | tail -8; \
		{ test $$status -eq 2 || test $$status -eq 4; } && grep -q "DONE (\(FAIL\|UNKNOWN\), rc=$$status)" $(PROOF_OUT)/spacing15.log \
		&& grep -q "summary: *failed assertion" $(PROOF_OUT)/spacing15.log \
		|| { echo "proof: FAIL, the proof with strobes 15 cycles apart gave no failed assertion (exit $$status)"; exit 1; }
	@echo "proof: PASS, with strobes 15 cycles apart the proof does not close (induction fails at $$($(call PROOF_FAILED_AT,spacing15)))"

# the lane mixer against the reference mixer in tests/reference, output by output
MIXER_OUT   := $(BUILD)/mixer_test
MIXER_FILES := tests/unit/mixer_tb.sv tests/reference/lane_mixer_reference.sv rtl/lane_mixer.sv \
	rtl/lane_rotator.sv rtl/sincos_table.sv
MIXER_SEED  ?= 1
.PHONY: mixer-test
mixer-test: $(MIXER_FILES)
	@mkdir -p $(MIXER_OUT)
	$(MIXER_SIM) +seed=$(MIXER_SEED) $(MIXER_FILES) > $(MIXER_OUT)/mixer_test.log 2>&1; status=$$?; \
		grep -h "^mixer-test:" $(MIXER_OUT)/mixer_test.log; \
		test $$status -eq 0 && grep -q "^mixer-test: PASS" $(MIXER_OUT)/mixer_test.log \
		|| { tail -12 $(MIXER_OUT)/mixer_test.log; echo "mixer-test: FAIL (exit $$status)"; exit 1; }

# one lane at the 16-cycle spacing, freed by a time-out and assigned again on the second strobe
# after it, with the design's mixer and then with the reference mixer in a copy of the lane; both
# must pass and give the same snapshots, assignment and decimated samples
TURNAROUND_OUT   := $(BUILD)/lane_turnaround
TURNAROUND_RTL   ?= rtl
TURNAROUND_TB    := tests/unit/lane_turnaround_tb.sv
TURNAROUND_FILES := $(addprefix $(TURNAROUND_RTL)/,lane_control.sv lane_mixer.sv lane_cic.sv lane_loop.sv \
	lane_sync.sv lane_rotator.sv sincos_table.sv clock_gate.sv sram_512x32.sv) \
	tests/reference/lane_mixer_reference.sv tests/models/sg13g2_slgcp_1.v
.PHONY: lane-turnaround
lane-turnaround: $(TURNAROUND_TB) $(TURNAROUND_RTL)/lane.sv $(TURNAROUND_FILES)
	@mkdir -p $(TURNAROUND_OUT)
	perl -0777 -p -e 's/^(\s*)lane_mixer(\s+u_mixer\b)/$$1lane_mixer_reference$$2/m' \
		-e '    or die "lane-turnaround: FAIL, no lane_mixer u_mixer in $(TURNAROUND_RTL)/lane.sv\n";' \
		$(TURNAROUND_RTL)/lane.sv > $(TURNAROUND_OUT)/lane_reference_mixer.sv
	@status=0; for run in design:$(TURNAROUND_RTL)/lane.sv reference:$(TURNAROUND_OUT)/lane_reference_mixer.sv; do \
		mixer=$${run%%:*}; log=$(TURNAROUND_OUT)/$$mixer.log; \
		$(TURNAROUND_SIM) +mixer=$$mixer $(TURNAROUND_TB) $${run#*:} $(TURNAROUND_FILES) $(SRAM_MODELS) \
			> $$log 2>&1; run_status=$$?; \
		grep -h "^lane-turnaround: \(PASS\|FAIL\|error\)" $$log; \
		grep -h "^lane-turnaround: result" $$log > $(TURNAROUND_OUT)/$$mixer.result; \
		test $$run_status -eq 0 && grep -q "^lane-turnaround: PASS" $$log \
			|| { grep -v "^lane-turnaround:" $$log | head -4; \
				echo "lane-turnaround: FAIL, $$mixer mixer (exit $$run_status)"; status=1; }; \
	done; \
	test $$status -eq 0 || exit 1; \
	cat $(TURNAROUND_OUT)/design.result; \
	test -s $(TURNAROUND_OUT)/design.result && cmp -s $(TURNAROUND_OUT)/design.result $(TURNAROUND_OUT)/reference.result \
		|| { sed 's/^/reference: /' $(TURNAROUND_OUT)/reference.result; \
			echo "lane-turnaround: FAIL, the two mixers give different results"; exit 1; }
	@echo "lane-turnaround: PASS, with either mixer the lane is free at the snapshot on the strobe after its time-out and takes the assignment on the next one"

# the whole block with the proof's input checker on every lane, CONTROL.enable written 0 and 1 in
# back-to-back ring frames and queued behind a held table write while a sample is offered in every
# cycle; it fails on any checker error, a missing lane report or too few toggles between samples.
# TOGGLE_RING_PS sets ring_clk's period, so that a ring faster than the interface allows can be
# seen to fail
TOGGLE_OUT     := $(BUILD)/enable_toggle
TOGGLE_TB      := tests/block/enable_toggle_tb.sv
TOGGLE_RING_PS ?= 40000
TOGGLE_TIMEOUT ?= 300
TOGGLE_FILES   := $(TOGGLE_TB) $(SYNTH_RTL) tests/models/sg13g2_slgcp_1.v formal/lane_input_check.sv
.PHONY: enable-toggle
enable-toggle: $(TOGGLE_FILES)
	@mkdir -p $(TOGGLE_OUT)
	@log=$(TOGGLE_OUT)/enable_toggle.log; \
	timeout $(TOGGLE_TIMEOUT) $(TOGGLE_SIM) +ring_period_ps=$(TOGGLE_RING_PS) $(TOGGLE_FILES) $(SRAM_MODELS) \
		> $$log 2>&1; status=$$?; \
	grep -h "^enable-toggle: \(result\|total\|error\)\|^lane-input:" $$log; grep -h -m 4 "^ERROR\|^FATAL" $$log; \
	reports=$$(grep -c "^lane-input: .* shortest spacing [0-9]* cycles$$" $$log); \
	total=$$(sed -n "s/^enable-toggle: total, //p" $$log); \
	test $$status -eq 0 && test -n "$$total" && test $$reports -eq $(LANES) \
		&& ! grep -q "^enable-toggle: error\|^ERROR\|^FATAL" $$log \
		|| { echo "enable-toggle: FAIL, ring_clk $(TOGGLE_RING_PS) ps, $$reports of $(LANES) lane reports (exit $$status)"; exit 1; }; \
	echo "enable-toggle: PASS, ring_clk $(TOGGLE_RING_PS) ps, $$total; every lane's strobes were 16 or more cycles apart and each decimation strobe followed 63 without one"

# the band's routing margin: global route again, in a build folder of its own from a copy of the
# synthesized netlist, with the band filled five points less than the flow's 55%; it fails unless
# the route leaves no overflow
BAND_MARGIN_FILL ?= 0.50
BAND_MARGIN_OUT := $(BUILD)/band_margin
.PHONY: band-margin
band-margin: $(OUT)/synth/$(DESIGN).v
	rm -rf $(BAND_MARGIN_OUT) && mkdir -p $(BAND_MARGIN_OUT)/$(DESIGN)
	cp -a $(OUT)/synth $(BAND_MARGIN_OUT)/$(DESIGN)/
	BAND_UTILIZATION=$(BAND_MARGIN_FILL) $(MAKE) grt BUILD=$(BAND_MARGIN_OUT)
	$(MAKE) band-margin-check

.PHONY: band-margin-check
band-margin-check:
	@grep -h "^band " $(BAND_MARGIN_OUT)/$(DESIGN)/reports/place_regions.rpt
	@overflow=$$(sed -n 's/^overflow: \([0-9][0-9]*\) tracks$$/\1/p' $(BAND_MARGIN_OUT)/$(DESIGN)/reports/grt.rpt); \
		if test -z "$$overflow"; then echo "band-margin: FAIL, the global route report gives no overflow"; exit 1; \
		elif test "$$overflow" = 0; then echo "band-margin: PASS, band fill $(BAND_MARGIN_FILL), overflow 0 tracks"; \
		else echo "band-margin: FAIL, band fill $(BAND_MARGIN_FILL), overflow $$overflow tracks"; exit 1; fi

# sign-off: the block from its sources to GDS, its own checks and views, then the sign-off command,
# with the stricter antenna reading of the GDS beside it
.PHONY: signoff
signoff: own-checks views antenna-probe
	( scripts/listed_miss.sh antenna-strict $(MAKE) antenna-strict ) > $(BUILD)/antenna-strict.log 2>&1 & \
		antenna=$$!; \
		$(SIGNOFF) --out $(BUILD)/signoff/$(DESIGN) -j $(THREADS); block=$$?; \
		wait $$antenna; antenna_status=$$?; \
		cat $(BUILD)/antenna-strict.log; \
		echo "signoff: sign-off command exit $$block, stricter antenna reading exit $$antenna_status"; \
		test $$block -eq 0 && test $$antenna_status -eq 0

# continuous integration: model tests, the mixer's unit test, the lane turnaround test with each
# mixer, the enable toggle test on the whole block, the reset_commit run with the crossing probed,
# the testbench alone and one run at a time so that its run time is measured on a quiet machine,
# coverage and mutants beside the flow to the routed GDS, the floorplan and scan targets on the
# placed design, the own checks, the end-flag proof with its two input properties checked through
# the testbench's cases, and early sign-off on the placed DEF
FUNCTION_LOG := $(BUILD)/signoff/ci-function.log
.PHONY: ci
ci:
	python3 -m pytest model -q -p no:cacheprovider
	$(MAKE) mixer-test
	$(MAKE) lane-turnaround
	$(MAKE) enable-toggle
	$(MAKE) reset-commit
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/ci-bench -j 1
	$(SIGNOFF) --only coverage,mutants --out $(BUILD)/signoff/ci-function -j 6 > $(FUNCTION_LOG) 2>&1 & \
		function=$$!; \
		$(MAKE) gds views; flow=$$?; \
		wait $$function; checks=$$?; \
		cat $(FUNCTION_LOG); \
		test $$flow -eq 0 && test $$checks -eq 0
	scripts/listed_miss.sh targets $(MAKE) check-floorplan
	$(MAKE) own-checks
	$(MAKE) antenna-probe
	$(MAKE) proof
	$(MAKE) lane-inputs
	$(SIGNOFF) --early $(OUT)/4_place.def --out $(BUILD)/signoff/ci-early -j $(THREADS)

