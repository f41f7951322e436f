# own checks of the layout: scan shift and power-up simulation, clock insertion and skew
CHECK_OUT ?= $(BUILD)/checks
CHECK_DB ?= $(lastword $(wildcard $(addprefix $(OUT)/,5_cts.odb 6_grt.odb 7_route.odb 8_final.odb)))
CHECK_THREADS ?= $(THREADS)
CHECK_ENV = OUT=$(CHECK_OUT) LANES=$(LANES) THREADS=$(CHECK_THREADS) CHECK_DB=$(CHECK_DB)

CELL_MODELS := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,$(MACRO_SIZES),$(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
CHECK_SIM = $(SIM) sim -nospecify +define+FUNCTIONAL --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

.PHONY: checks scan-shift power-up power-up-netlist clock-tree checks-force

checks: scan-shift power-up power-up-netlist clock-tree

# netlist of the database; SCAN_BREAK=CHAIN:FLOP leaves one flip-flop out, to see the shift check fail
SCAN_BREAK ?=
CHECK_NETLIST := $(CHECK_OUT)/netlist/$(DESIGN)$(if $(SCAN_BREAK),_broken).v

# the database is not a prerequisite, so that a check never starts the flow; its path and
# time stamp are compared instead
$(CHECK_OUT)/netlist/source.txt: checks-force
	@test -f "$(CHECK_DB)" || { echo "checks: no database to check (CHECK_DB)"; exit 1; }
	@mkdir -p $(@D)
	@echo "$(CHECK_DB) $$(stat -c %Y $(CHECK_DB)) $(SCAN_BREAK)" | cmp -s - $@ \
		|| echo "$(CHECK_DB) $$(stat -c %Y $(CHECK_DB)) $(SCAN_BREAK)" > $@

$(CHECK_NETLIST): scripts/scan_shift/write_netlist.tcl flow/settings.tcl $(CHECK_OUT)/netlist/source.txt
	$(CHECK_ENV) NETLIST=$@ SCAN_BREAK=$(SCAN_BREAK) $(PNR) scripts/scan_shift/write_netlist.tcl \
		> $(CHECK_OUT)/netlist/netlist.log 2>&1 || { tail -20 $(CHECK_OUT)/netlist/netlist.log; exit 1; }
	@grep -h "^netlist:" $(CHECK_OUT)/netlist/netlist.log

# every chain shifted with 0101... and zeros, lengths and clocks from the stitching report
scan-shift: $(CHECK_NETLIST) tb/scan_shift_tb.sv $(OUT)/reports/scan_chains.rpt
	@mkdir -p $(CHECK_OUT)/scan
	awk 'NR > 1 {printf "+length_%d=%d\n+clock_%d=%s\n", $$1, $$3, $$1, $$2}' $(OUT)/reports/scan_chains.rpt \
		> $(CHECK_OUT)/scan/chains.f
	cd $(CHECK_OUT)/scan && $(CHECK_SIM) --top scan_shift_tb -f chains.f $(abspath tb/scan_shift_tb.sv) \
		$(abspath $(CHECK_NETLIST)) $(CELL_MODELS) $(SRAM_MODELS) > shift.log 2>&1; \
		status=$$?; grep -h "^scan:\|^ERROR" shift.log || tail -20 shift.log; exit $$status

# from an unknown state through the shortest resets; POWER_UP_ARGS=+inject_x_ns=T drives an unknown frame flag
POWER_UP_ARGS ?=
POWER_UP_FILES = $(abspath tb/power_up_tb.sv) +twiddle=$(abspath tests/cases/twiddle.hex) $(POWER_UP_ARGS)

power-up: tb/power_up_tb.sv $(SYNTH_RTL)
	@mkdir -p $(CHECK_OUT)/power_up
	@echo "power-up: RTL"
	cd $(CHECK_OUT)/power_up && $(CHECK_SIM) --top power_up_tb $(POWER_UP_FILES) $(abspath $(SYNTH_RTL)) \
		$(abspath tests/models/sg13g2_slgcp_1.v) $(SRAM_MODELS) > rtl.log 2>&1; \
		status=$$?; grep -h "^power-up:\|^ERROR" rtl.log || tail -20 rtl.log; exit $$status

power-up-netlist: tb/power_up_tb.sv $(CHECK_NETLIST)
	@mkdir -p $(CHECK_OUT)/power_up
	@echo "power-up: netlist of $(CHECK_DB)"
	cd $(CHECK_OUT)/power_up && $(CHECK_SIM) --top power_up_tb $(POWER_UP_FILES) $(abspath $(CHECK_NETLIST)) \
		$(CELL_MODELS) $(SRAM_MODELS) > netlist.log 2>&1; \
		status=$$?; grep -h "^power-up:\|^ERROR" netlist.log || tail -20 netlist.log; exit $$status

# one corner a session; INSERTION_LIMIT, SKEW_LIMIT, CHECK_SPEF and CLOCK_WIRES pass through
CLOCK_CORNERS ?= slow typ fast
CLOCK_ENV = $(CHECK_ENV) $(foreach name,INSERTION_LIMIT SKEW_LIMIT CHECK_SPEF CLOCK_WIRES,$(if $($(name)),$(name)=$($(name))))

clock-tree: scripts/clock_tree.tcl flow/settings.tcl
	@test -f "$(CHECK_DB)" || { echo "checks: no database to check (CHECK_DB)"; exit 1; }
	@mkdir -p $(CHECK_OUT)/clock
	@status=0; for corner in $(CLOCK_CORNERS); do \
		$(CLOCK_ENV) CORNER=$$corner $(PNR) scripts/clock_tree.tcl > $(CHECK_OUT)/clock/$$corner.log 2>&1 || status=1; \
		grep -h "^clock:" $(CHECK_OUT)/clock/$$corner.log || { tail -20 $(CHECK_OUT)/clock/$$corner.log; status=1; }; \
	done; exit $$status

# the end-flag proof's two input assumptions on every lane, through every case of the testbench
BENCH_CASES := $(shell python3 -c "import json;print(' '.join(a.split('=',1)[1] for a in json.load(open('design.json'))['bench']['plusargs']))" 2>/dev/null)
INPUT_OUT := $(BUILD)/lane_inputs
INPUT_SIM = $(SIM) sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --threads 4 --build-threads 4 --cache $(INPUT_OUT)/cache \
	--top otranto_tb -Itb tb/otranto_tb.sv $(SYNTH_RTL) tests/models/sg13g2_slgcp_1.v $(SRAM_MODELS) formal/lane_input_check.sv

.PHONY: lane-inputs
lane-inputs: formal/lane_input_check.sv tb/otranto_tb.sv $(SYNTH_RTL)
	@test -n "$(BENCH_CASES)" || { echo "lane-inputs: FAIL, no testbench cases in design.json"; exit 1; }
	@mkdir -p $(INPUT_OUT)
	@status=0; for name in $(BENCH_CASES); do \
		log=$(INPUT_OUT)/$$name.log; \
		$(INPUT_SIM) +case=$$name > $$log 2>&1; run=$$?; \
		grep -h "^lane-input:" $$log | sed "s/^/$$name: /"; grep -m 3 "ERROR" $$log; \
		test $$run -eq 0 && grep -q "^BENCH PASS" $$log && test $$(grep -c "^lane-input:" $$log) -eq $(LANES) \
			|| { echo "lane-inputs: FAIL, case $$name (exit $$run)"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "lane-inputs: PASS, in every case each lane's strobes were 16 or more cycles apart and each decimation strobe followed 63 without one"; \
	exit $$status

# the lane mixer's unit test against the reference mixer; it is short, so one thread does
MIXER_SIM = $(SIM) sim --threads 1 --build-threads 2 --top mixer_tb

# the lane turnaround test on one lane with the kit's buffer model; a million cycles on one thread
# take about a second
TURNAROUND_SIM = $(SIM) sim -nospecify +define+FUNCTIONAL --threads 1 --build-threads 2 --top lane_turnaround_tb

# the enable toggle test on the whole block; clk's 7.843 ns period needs picosecond time steps,
# which the simulator takes only from its option, since no source file sets a time scale
TOGGLE_SIM = $(SIM) sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --threads 4 --build-threads 4 --top enable_toggle_tb

# one testbench run on the RTL, as the sign-off bench runs it: make bench-case CASE=name
CASE ?= workload
BENCH_CASE_OUT := $(BUILD)/bench_case
BENCH_SIM = $(SIM) sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --threads 4 --build-threads 4 \
	--cache $(BENCH_CASE_OUT)/cache --top otranto_tb -Itb tb/otranto_tb.sv $(SYNTH_RTL) tests/models/sg13g2_slgcp_1.v $(SRAM_MODELS)

.PHONY: bench-case
bench-case: tb/otranto_tb.sv $(SYNTH_RTL)
	@mkdir -p $(BENCH_CASE_OUT)
	@log=$(BENCH_CASE_OUT)/$(CASE).log; $(BENCH_SIM) +case=$(CASE) $(BENCH_ARGS) > $$log 2>&1; status=$$?; \
		grep -h "^BENCH\|ERROR\|FATAL" $$log | head -20; \
		test $$status -eq 0 && grep -q "^BENCH PASS" $$log || { echo "bench-case: FAIL, case $(CASE) (exit $$status), log $$log"; exit 1; }

# reset_commit with the crossing's registers probed, which shows an asynchronous cross-domain clear
# that the ports alone cannot show in a zero-delay simulation; the sign-off bench runs it unprobed
.PHONY: reset-commit
reset-commit:
	$(MAKE) bench-case CASE=reset_commit BENCH_ARGS=+define+CROSSING_PROBES
