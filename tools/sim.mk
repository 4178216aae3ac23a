# ============================================================================
# sim.mk  Scan shift and four-state reset simulations with poppy
# ============================================================================

SIM_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_DIR      ?= build/dftsim$(LEVEL_SUFFIX)
SIM_SEED     ?= 1
SIM_RTL      := $(call design_key,files)
SCAN_DEF     ?= $(LAYOUT_DIR)/placed.def

# The derivative's levels take its own test scripts, and the bad copies are
# made from the level's own RTL files.
LEVEL_CASES  = tests/cases/$(if $(filter anguilla_lf%,$(LEVEL)),lf/)
XPROP_SPI    = $(filter %/spi_slave.sv,$(SIM_RTL))

SCAN_DIR     = $(SIM_DIR)/scan
XPROP_DIR    = $(SIM_DIR)/xprop

# Kit primitives, pads and the level's SRAMs, the SRAMs in their
# functional form
SIM_MACROS   = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(foreach macro,$(SYNTH_MACROS),$(SIM_KIT)/sg13g2_sram/verilog/$(macro).v)

# The design file's defines reach every bench, so that each instantiates
# and checks the level's own top.
SIM_DEFINES  = $(addprefix +define+,$(SYNTH_DEFINES))

# Four states, no timing checks, at most two minutes a run
SIM_RUN      = timeout 120 poppy sim --threads 4 --build-threads 4 --seed $(SIM_SEED) \
               -nospecify +define+FUNCTIONAL $(SIM_DEFINES)

SCAN_SIM     = $(SIM_RUN) --timescale 1ns/10ps --top scan_tb -f $(SCAN_DIR)/chains.f \
               $(SCAN_DIR)/sg13g2_stdcell.v $(SIM_MACROS) tests/scan/scan_tb.sv
XPROP_SIM    = $(SIM_RUN) --timescale 1ns/1ps --top xprop_tb +period_ns=$(CORE_PERIOD_NS) \
               $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_MACROS)

SCAN_CASES   = scan_cut_chain scan_open_lockup

.PHONY: scan-sim xprop-sim

# ----------------------------------------------------------------------------
# Scan shift on the placed netlist
# ----------------------------------------------------------------------------

# The chain lengths come from the DEF. The trace must refuse a DEF with an
# open chain, and every bad copy of the netlist must fail the bench.
scan-sim: $(SCAN_DEF) tests/scan/scan_netlist.tcl tests/scan/scan_tb.sv tests/scan/clock_to_q.sed \
          $(foreach name,$(SCAN_CASES) scan_open_def,tests/cases/$(name).sed)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$(SCAN_DIR)/placed.v SCAN_CHAINS=$(SCAN_DIR)/chains.f SCAN_MACROS="$(SYNTH_MACROS)" \
	    openroad -exit -no_init -threads 4 tests/scan/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	    || (tail -20 $(SCAN_DIR)/netlist.log; exit 1)
	grep -E '^[0-9]+ chains' $(SCAN_DIR)/netlist.log
	sed -f tests/cases/scan_open_def.sed $(SCAN_DEF) > $(SCAN_DIR)/scan_open_def.def
	if cmp -s $(SCAN_DEF) $(SCAN_DIR)/scan_open_def.def; then echo "scan_open_def.sed changes nothing"; exit 1; fi
	if SCAN_DEF=$(SCAN_DIR)/scan_open_def.def SCAN_NETLIST=$(SCAN_DIR)/scan_open_def.v SCAN_CHAINS=$(SCAN_DIR)/scan_open_def.f \
	    SCAN_MACROS="$(SYNTH_MACROS)" openroad -exit -no_init -threads 4 tests/scan/scan_netlist.tcl > $(SCAN_DIR)/scan_open_def.log 2>&1; then \
	  echo "chain trace passed the open chain of scan_open_def"; exit 1; fi
	grep -q 'is open after' $(SCAN_DIR)/scan_open_def.log || (tail -5 $(SCAN_DIR)/scan_open_def.log; exit 1)
	echo "Bad DEF scan_open_def rejected: $$(grep -o 'chain [0-9]* is open after [0-9]* flops' $(SCAN_DIR)/scan_open_def.log)"
	sed -f tests/scan/clock_to_q.sed $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(SCAN_DIR)/sg13g2_stdcell.v
	$(SCAN_SIM) $(SCAN_DIR)/placed.v > $(SCAN_DIR)/scan.log 2>&1 || (tail -40 $(SCAN_DIR)/scan.log; exit 1)
	grep -Eq '^scan: [0-9]+ passed, 0 failed$$' $(SCAN_DIR)/scan.log || (tail -40 $(SCAN_DIR)/scan.log; exit 1)
	grep -E '^(chain|[0-9]+ shift cycles|scan:)' $(SCAN_DIR)/scan.log
	for name in $(SCAN_CASES); do \
	  sed -f tests/cases/$$name.sed $(SCAN_DIR)/placed.v > $(SCAN_DIR)/$$name.v; \
	  if cmp -s $(SCAN_DIR)/placed.v $(SCAN_DIR)/$$name.v; then echo "$$name.sed changes nothing"; exit 1; fi; \
	  if $(SCAN_SIM) $(SCAN_DIR)/$$name.v > $(SCAN_DIR)/$$name.log 2>&1; then \
	    echo "scan simulation passed the bad netlist $$name"; exit 1; fi; \
	  grep -Eq '^scan: [0-9]+ passed, [1-9][0-9]* failed$$' $(SCAN_DIR)/$$name.log \
	    || { echo "$$name did not reach the chain check"; tail -20 $(SCAN_DIR)/$$name.log; exit 1; }; \
	  echo "Bad netlist $$name rejected: $$(grep -E '^scan:' $(SCAN_DIR)/$$name.log | sed 's/^scan: //; s/passed/chain cases right/; s/failed/wrong/')"; \
	done

# ----------------------------------------------------------------------------
# Four-state reset on the RTL
# ----------------------------------------------------------------------------

# The bad case is an RTL copy in which one register lacks its reset.
xprop-sim: $(SIM_RTL) tests/xprop/xprop_tb.sv tests/cases/xprop_no_reset.sed
	rm -rf $(XPROP_DIR)
	mkdir -p $(XPROP_DIR)/no_reset
	$(XPROP_SIM) $(SIM_RTL) tests/xprop/xprop_tb.sv > $(XPROP_DIR)/xprop.log 2>&1 || (tail -40 $(XPROP_DIR)/xprop.log; exit 1)
	grep -Eq '^xprop: [0-9]+ passed, 0 failed$$' $(XPROP_DIR)/xprop.log || (tail -40 $(XPROP_DIR)/xprop.log; exit 1)
	grep -E 'unknown in|cycles run|^xprop:' $(XPROP_DIR)/xprop.log
	sed -f tests/cases/xprop_no_reset.sed $(XPROP_SPI) > $(XPROP_DIR)/no_reset/spi_slave.sv
	if cmp -s $(XPROP_SPI) $(XPROP_DIR)/no_reset/spi_slave.sv; then echo "xprop_no_reset.sed changes nothing"; exit 1; fi
	if $(XPROP_SIM) $(patsubst $(XPROP_SPI),$(XPROP_DIR)/no_reset/spi_slave.sv,$(SIM_RTL)) tests/xprop/xprop_tb.sv \
	    > $(XPROP_DIR)/no_reset.log 2>&1; then echo "four-state simulation passed the RTL without reset"; exit 1; fi
	grep -Eq '^xprop: [0-9]+ passed, [1-9][0-9]* failed$$' $(XPROP_DIR)/no_reset.log \
	    || (echo "xprop_no_reset did not reach the output check"; tail -20 $(XPROP_DIR)/no_reset.log; exit 1)
	echo "RTL without the spi_miso reset rejected: $$(grep -E 'spi_miso unknown in' $(XPROP_DIR)/no_reset.log)"

# ----------------------------------------------------------------------------
# Waiting memory writes on bad RTL copies
# ----------------------------------------------------------------------------

WAITING_DIR    = $(SIM_DIR)/waiting
WAITING_RTL    = $(filter %/band_filter.sv,$(SIM_RTL))
WAITING_CASES  = rtl_state_wait_dropped rtl_state_write_first rtl_energy_wait_dropped rtl_energy_write_first
WAITING_SCRIPT = $(LEVEL_CASES)backgap.hex
WAITING_RUN    = +test=backgap +seed=7
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_SIM      = $(SIM_RUN) --timescale 1ns/1ps --top anguilla_tb \
                 $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_MACROS)

.PHONY: waiting-writes

# The backgap run must pass on the RTL and fail a tap or record check on
# every copy of the band filter whose waiting write is lost or misplaced.
# The simulator exits 0 after BENCH FAIL, so only the log is judged.
waiting-writes: $(SIM_RTL) $(BENCH_FILES) $(WAITING_SCRIPT) $(foreach name,$(WAITING_CASES),tests/cases/$(name).sed)
	rm -rf $(WAITING_DIR)
	mkdir -p $(WAITING_DIR)
	$(BENCH_SIM) $(SIM_RTL) $(BENCH_FILES) $(WAITING_RUN) > $(WAITING_DIR)/unchanged.log 2>&1 \
	  || (tail -20 $(WAITING_DIR)/unchanged.log; exit 1)
	grep -qx 'BENCH PASS' $(WAITING_DIR)/unchanged.log && ! grep -q 'BENCH FAIL' $(WAITING_DIR)/unchanged.log \
	  || (tail -20 $(WAITING_DIR)/unchanged.log; exit 1)
	grep -E '^checked' $(WAITING_DIR)/unchanged.log
	for name in $(WAITING_CASES); do \
	  mkdir -p $(WAITING_DIR)/$$name; \
	  sed -f tests/cases/$$name.sed $(WAITING_RTL) > $(WAITING_DIR)/$$name/$(notdir $(WAITING_RTL)); \
	  if cmp -s $(WAITING_RTL) $(WAITING_DIR)/$$name/$(notdir $(WAITING_RTL)); then echo "$$name.sed changes nothing"; exit 1; fi; \
	  $(BENCH_SIM) $(patsubst $(WAITING_RTL),$(WAITING_DIR)/$$name/$(notdir $(WAITING_RTL)),$(SIM_RTL)) $(BENCH_FILES) \
	    $(WAITING_RUN) > $(WAITING_DIR)/$$name.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(WAITING_DIR)/$$name.log; then echo "bench passed the bad RTL $$name"; exit 1; fi; \
	  grep -Eq '^BENCH FAIL at .*(tap|record)' $(WAITING_DIR)/$$name.log \
	    || { echo "$$name did not reach a tap or record check"; tail -20 $(WAITING_DIR)/$$name.log; exit 1; }; \
	  echo "Bad RTL $$name rejected: $$(grep -c '^BENCH FAIL at' $(WAITING_DIR)/$$name.log) errors, first $$(grep -m1 '^BENCH FAIL at' $(WAITING_DIR)/$$name.log)"; \
	done

# ----------------------------------------------------------------------------
# SPI framing on bad RTL copies
# ----------------------------------------------------------------------------

FRAMING_DIR   = $(SIM_DIR)/framing
FRAMING_RTL   = $(filter %/spi_slave.sv,$(SIM_RTL))
FRAMING_CASES = rtl_spi_start_toggles rtl_spi_sck_deselected
FRAMING_RUN   = +test=spi_reset +seed=10 +period_ns=$(CORE_PERIOD_NS)

.PHONY: spi-framing

# The spi_reset run must pass on the RTL and fail its chip select checks,
# before they end, on a slave copy with either half of the framing repair
# undone.
spi-framing: $(SIM_RTL) $(BENCH_FILES) $(foreach name,$(FRAMING_CASES),tests/cases/$(name).sed)
	rm -rf $(FRAMING_DIR)
	mkdir -p $(FRAMING_DIR)
	$(BENCH_SIM) $(SIM_RTL) $(BENCH_FILES) $(FRAMING_RUN) > $(FRAMING_DIR)/unchanged.log 2>&1 \
	  || (tail -20 $(FRAMING_DIR)/unchanged.log; exit 1)
	grep -qx 'BENCH PASS' $(FRAMING_DIR)/unchanged.log && ! grep -q 'BENCH FAIL' $(FRAMING_DIR)/unchanged.log \
	  || (tail -20 $(FRAMING_DIR)/unchanged.log; exit 1)
	grep -E '^chip select framing' $(FRAMING_DIR)/unchanged.log
	for name in $(FRAMING_CASES); do \
	  mkdir -p $(FRAMING_DIR)/$$name; \
	  sed -f tests/cases/$$name.sed $(FRAMING_RTL) > $(FRAMING_DIR)/$$name/$(notdir $(FRAMING_RTL)); \
	  if cmp -s $(FRAMING_RTL) $(FRAMING_DIR)/$$name/$(notdir $(FRAMING_RTL)); then echo "$$name.sed changes nothing"; exit 1; fi; \
	  $(BENCH_SIM) $(patsubst $(FRAMING_RTL),$(FRAMING_DIR)/$$name/$(notdir $(FRAMING_RTL)),$(SIM_RTL)) $(BENCH_FILES) \
	    $(FRAMING_RUN) > $(FRAMING_DIR)/$$name.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(FRAMING_DIR)/$$name.log; then echo "bench passed the bad RTL $$name"; exit 1; fi; \
	  first=$$(grep -n -m1 -E '^BENCH FAIL at .*(register [0-9a-f]+ reads|spi_miso)' $(FRAMING_DIR)/$$name.log | cut -d: -f1); \
	  end=$$(grep -n -m1 '^chip select framing' $(FRAMING_DIR)/$$name.log | cut -d: -f1); \
	  [ -n "$$first" ] && [ -n "$$end" ] && [ $$first -lt $$end ] \
	    || { echo "$$name did not fail the chip select checks"; tail -20 $(FRAMING_DIR)/$$name.log; exit 1; }; \
	  echo "Bad RTL $$name rejected: $$(grep -c '^BENCH FAIL at' $(FRAMING_DIR)/$$name.log) errors, first $$(sed -n $${first}p $(FRAMING_DIR)/$$name.log)"; \
	done

# ----------------------------------------------------------------------------
# Tap words on the routed netlist with delays
# ----------------------------------------------------------------------------

TAP_SIM_DIR    ?= $(LAYOUT_DIR)/tap_sim
TAP_SIM_ODB    ?= $(LAYOUT_RESULTS)/6_final.odb
TAP_SIM_SCRIPT ?= $(LEVEL_CASES)workload.hex
TAP_SIM_DELAYS  = 1.0 4.6
TAP_SIM_RESET   = 101000

TAP_SDF_RUN     = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/write_sdf.tcl) \
                  SDF_ODB=$(abspath $(TAP_SIM_ODB)) SDF_SDC=$(abspath $(LAYOUT_SDC))

# Timed models: the kit's specify blocks and the SRAMs' timed form. The
# notifiers rest, so that a timing check is reported without making a flop
# unknown.
TAP_SIM         = timeout 900 poppy sim --threads 4 --build-threads 4 --seed $(SIM_SEED) \
                  --timescale 1ns/1ps +neg_tchk +no_notifier $(SIM_DEFINES) --top tap_sdf_tb \
                  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_MACROS) \
                  $(TAP_SIM_DIR)/routed.v tests/gate/tap_sdf_tb.sv +script=$(TAP_SIM_SCRIPT) \
                  +period_ns=$(CORE_PERIOD_NS)

.PHONY: tap-sim

# The slow corner runs on the late delays and the fast one on the early
# delays, each with din at both ends of its input window, without the scan
# inputs' timing checks (tests/gate/no_scan_checks.sed). Timing checks
# before rst_n rises at 101 ns (TAP_SIM_RESET, in ps) are the unknown start
# state settling and are only counted. The bad case is a hold window of
# 8 ns, which no word can meet.
tap-sim: $(TAP_SIM_ODB) $(LAYOUT_SDC) $(TAP_SIM_SCRIPT) scripts/write_sdf.tcl \
         tests/gate/tap_sdf_tb.sv tests/gate/sdf_cells.py tests/gate/no_scan_checks.sed
	rm -rf $(TAP_SIM_DIR)
	mkdir -p $(TAP_SIM_DIR)
	for corner in slow fast; do \
	  $(TAP_SDF_RUN) RUN_LOG_NAME_STEM=write_sdf_$$corner SDF_CORNER=$$corner \
	    SDF_FILE=$(abspath $(TAP_SIM_DIR))/$$corner.sdf SDF_SPEF=$(abspath $(TAP_SIM_DIR))/$$corner.spef \
	    SDF_NETLIST=$(abspath $(TAP_SIM_DIR))/routed.v > $(TAP_SIM_DIR)/write_sdf_$$corner.log 2>&1 \
	    || { tail -25 $(TAP_SIM_DIR)/write_sdf_$$corner.log; exit 1; }; \
	  sed -f tests/gate/no_scan_checks.sed $(TAP_SIM_DIR)/$$corner.sdf > $(TAP_SIM_DIR)/$${corner}_func.sdf; \
	  python3 tests/gate/sdf_cells.py --netlist $(TAP_SIM_DIR)/routed.v --sdf $(TAP_SIM_DIR)/$$corner.sdf \
	    --left-out "$$(sed -n 's/^physical cells left out: //p' $(TAP_SIM_DIR)/write_sdf_$$corner.log)" \
	    --out $(TAP_SIM_DIR)/untimed_$$corner.txt > /dev/null || exit 1; \
	done
	for corner in slow fast; do \
	  mtm=max; [ $$corner = fast ] && mtm=min; \
	  for delay in $(TAP_SIM_DELAYS); do \
	    run=$(TAP_SIM_DIR)/$${corner}_$$delay; \
	    echo "$$corner corner, $$mtm delays, din at $$delay ns"; \
	    $(TAP_SIM) -sdf $$mtm:tap_sdf_tb.dut=$(TAP_SIM_DIR)/$${corner}_func.sdf -tchk_report $$run.tchk \
	      +input_delay_ns=$$delay > $$run.log 2>&1 || { tail -30 $$run.log; exit 1; }; \
	    grep -Eq '^tap_sim: 0 errors$$' $$run.log || { tail -30 $$run.log; exit 1; }; \
	    grep -Eq '^\[sdf\] .* parse errors 0;' $$run.log || { grep -E '^\[sdf\]|sdf' $$run.log; exit 1; }; \
	    test -f $$run.tchk || { echo "no timing check report for $$run"; exit 1; }; \
	    grep -E '^tap_sim: (pulse|din|pad|sample|setup)' $$run.log; \
	    early=$$(awk 'NR > 1 && $$1 <= $(TAP_SIM_RESET)' $$run.tchk | wc -l); \
	    late=$$(awk 'NR > 1 && $$1 > $(TAP_SIM_RESET)' $$run.tchk | wc -l); \
	    echo "timing checks: $$early violations during reset, $$late after"; \
	    [ $$late -eq 0 ] || { awk 'NR > 1 && $$1 > $(TAP_SIM_RESET)' $$run.tchk | head -10; exit 1; }; \
	  done; \
	  grep -E '^\[sdf\]' $(TAP_SIM_DIR)/$${corner}_1.0.log >> $(TAP_SIM_DIR)/untimed_$$corner.txt; \
	done
	cat $(TAP_SIM_DIR)/untimed_slow.txt
	if $(TAP_SIM) -sdf max:tap_sdf_tb.dut=$(TAP_SIM_DIR)/slow_func.sdf +input_delay_ns=1.0 +pulses=1 +hold_ns=8 \
	    > $(TAP_SIM_DIR)/hold_8ns.log 2>&1; then echo "tap simulation passed a hold window of 8 ns"; exit 1; fi
	grep -q 'word pins changed .* after out_clk rose' $(TAP_SIM_DIR)/hold_8ns.log \
	  || { echo "hold window of 8 ns did not reach the pin check"; tail -20 $(TAP_SIM_DIR)/hold_8ns.log; exit 1; }
	echo "Hold window of 8 ns rejected: $$(grep -m1 'tap_sim FAIL' $(TAP_SIM_DIR)/hold_8ns.log)"

# ----------------------------------------------------------------------------
# Capture of clock gate enable faults
# ----------------------------------------------------------------------------

CAPTURE_DEF          ?= $(LAYOUT_DIR)/final.def
CAPTURE_DIR           = $(SIM_DIR)/capture
CAPTURE_LOADS        ?= +random_loads=64 +sparse_loads=32 +dense_loads=32
CAPTURE_LOAD_FILE     = tests/cases/capture_loads.txt
CAPTURE_UNDETECTABLE  = tests/cases/capture_undetectable.txt

# The ECO levels and the 100 MHz grade must detect every fault or list it
# with its reason. The released levels keep every gate open in capture, so
# their count is only reported.
CAPTURE_JUDGE         = $(if $(or $(ECO_START),$(GRADE_RTL)),--require)

CAPTURE_SIM           = timeout 900 poppy sim --threads 4 --build-threads 4 --seed $(SIM_SEED) \
                        -nospecify +define+FUNCTIONAL $(SIM_DEFINES) --timescale 1ns/10ps --top capture_tb \
                        -f $(CAPTURE_DIR)/chains.f +incdir+$(CAPTURE_DIR) $(CAPTURE_DIR)/sg13g2_stdcell.v \
                        $(SIM_MACROS) $(CAPTURE_DIR)/capture.v tests/scan/capture_tb.sv $(CAPTURE_LOADS)

.PHONY: capture-check

# The DEF is an order-only prerequisite, so that a script newer than a
# released layout never starts its route again. The chains and netlist come
# from the scan trace, and the bench's own shifted pattern checks the
# direct loads against them.
capture-check: tests/scan/scan_netlist.tcl tests/scan/capture_tb.sv tests/scan/clock_to_q.sed \
               scripts/capture_faults.py $(CAPTURE_LOAD_FILE) $(CAPTURE_UNDETECTABLE) | $(CAPTURE_DEF)
	rm -rf $(CAPTURE_DIR)
	mkdir -p $(CAPTURE_DIR)
	SCAN_DEF=$(CAPTURE_DEF) SCAN_NETLIST=$(CAPTURE_DIR)/netlist.v SCAN_CHAINS=$(CAPTURE_DIR)/chains.f \
	    SCAN_MACROS="$(SYNTH_MACROS)" openroad -exit -no_init -threads 4 tests/scan/scan_netlist.tcl \
	    > $(CAPTURE_DIR)/netlist.log 2>&1 || (tail -20 $(CAPTURE_DIR)/netlist.log; exit 1)
	grep -E '^[0-9]+ chains' $(CAPTURE_DIR)/netlist.log
	python3 scripts/capture_faults.py prepare --netlist $(CAPTURE_DIR)/netlist.v --loads $(CAPTURE_LOAD_FILE) \
	    --out-netlist $(CAPTURE_DIR)/capture.v --out-include $(CAPTURE_DIR)/capture_faults.svh \
	    --out-gates $(CAPTURE_DIR)/gates.txt
	sed -f tests/scan/clock_to_q.sed $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(CAPTURE_DIR)/sg13g2_stdcell.v
	$(CAPTURE_SIM) > $(CAPTURE_DIR)/capture.log 2>&1 || (tail -40 $(CAPTURE_DIR)/capture.log; exit 1)
	set -o pipefail; python3 scripts/capture_faults.py judge --log $(CAPTURE_DIR)/capture.log \
	    --gates $(CAPTURE_DIR)/gates.txt --undetectable $(CAPTURE_UNDETECTABLE) --level $(LEVEL) $(CAPTURE_JUDGE) \
	    | tee $(CAPTURE_DIR)/capture.txt

# ----------------------------------------------------------------------------
# Leaving test mode without the chip reset
# ----------------------------------------------------------------------------

TESTEXIT_DIR = $(SIM_DIR)/testexit
TESTEXIT_RUN = +test=testexit +seed=13

.PHONY: test-exit-reset

# The testexit run must pass on the RTL, and fail its register check when
# the chip reset after test mode is left out, since the registers then keep
# what the scan test left.
test-exit-reset: $(SIM_RTL) $(BENCH_FILES)
	rm -rf $(TESTEXIT_DIR)
	mkdir -p $(TESTEXIT_DIR)
	$(BENCH_SIM) $(SIM_RTL) $(BENCH_FILES) $(TESTEXIT_RUN) > $(TESTEXIT_DIR)/with_reset.log 2>&1 \
	  || (tail -20 $(TESTEXIT_DIR)/with_reset.log; exit 1)
	grep -qx 'BENCH PASS' $(TESTEXIT_DIR)/with_reset.log && ! grep -q 'BENCH FAIL' $(TESTEXIT_DIR)/with_reset.log \
	  || (tail -20 $(TESTEXIT_DIR)/with_reset.log; exit 1)
	$(BENCH_SIM) $(SIM_RTL) $(BENCH_FILES) $(TESTEXIT_RUN) +exit_without_reset > $(TESTEXIT_DIR)/without_reset.log 2>&1; \
	if grep -qx 'BENCH PASS' $(TESTEXIT_DIR)/without_reset.log; then echo "bench passed test mode left without reset"; exit 1; fi
	grep -q 'register not reset after test mode' $(TESTEXIT_DIR)/without_reset.log \
	  || { echo "the run without reset did not reach the register check"; tail -20 $(TESTEXIT_DIR)/without_reset.log; exit 1; }
	echo "Test mode left without reset rejected: $$(grep -m1 'register not reset after test mode' $(TESTEXIT_DIR)/without_reset.log)"

# ----------------------------------------------------------------------------
# Lockstep of scan_en low and high on the RTL
# ----------------------------------------------------------------------------

LOCKSTEP_DIR     = $(SIM_DIR)/lockstep
LOCKSTEP_RTL     = $(filter-out %_pkg.sv,$(SIM_RTL))
LOCKSTEP_TWIN    = $(addprefix $(LOCKSTEP_DIR)/twin/,$(notdir $(LOCKSTEP_RTL)))
LOCKSTEP_SHUT    = $(patsubst $(LOCKSTEP_DIR)/twin/clock_reset.sv,$(LOCKSTEP_DIR)/shut/clock_reset.sv,$(LOCKSTEP_TWIN))

# Every script that the bench can replay. clockstop, resets, softreset and
# traffic need the hooks or the stopped-clock reset of the sign-off bench,
# and testmode runs in test mode.
LOCKSTEP_SCRIPTS = workload registers frames backgap lastpulse overflow stretch threshold tracks

# The frames script takes about a minute on its own, more than the other
# RTL runs are allowed.
LOCKSTEP_SIM     = timeout 900 poppy sim --threads 4 --build-threads 4 --seed $(SIM_SEED) \
                   -nospecify +define+FUNCTIONAL $(SIM_DEFINES) --timescale 1ns/1ps --top scan_en_tb \
                   +period_ns=$(CORE_PERIOD_NS) $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(SIM_MACROS) $(SIM_RTL) tests/lockstep/scan_en_tb.sv

.PHONY: scan-en-lockstep

# The second chip is the RTL with every module renamed, so that the bad
# case can change it alone. Its half-rate gate held shut must show a
# mismatch within the workload script.
scan-en-lockstep: $(SIM_RTL) tests/lockstep/scan_en_tb.sv tests/cases/lockstep_half_gate_shut.sed \
                  $(foreach name,$(LOCKSTEP_SCRIPTS),$(LEVEL_CASES)$(name).hex)
	rm -rf $(LOCKSTEP_DIR)
	mkdir -p $(LOCKSTEP_DIR)/twin $(LOCKSTEP_DIR)/shut
	sed -n 's/^module \([A-Za-z0-9_]*\).*/s\/\\b\1\\b\/\1_twin\/g/p' $(LOCKSTEP_RTL) > $(LOCKSTEP_DIR)/twin.sed
	for file in $(LOCKSTEP_RTL); do sed -f $(LOCKSTEP_DIR)/twin.sed $$file > $(LOCKSTEP_DIR)/twin/$$(basename $$file) || exit 1; done
	grep -q '^module $(SYNTH_TOP)_twin\b' $(LOCKSTEP_DIR)/twin/*.sv || { echo "no module $(SYNTH_TOP)_twin"; exit 1; }
	echo "$$(wc -l < $(LOCKSTEP_DIR)/twin.sed) modules renamed in the second chip"
	for name in $(LOCKSTEP_SCRIPTS); do \
	  $(LOCKSTEP_SIM) $(LOCKSTEP_TWIN) +script=$(LEVEL_CASES)$$name.hex > $(LOCKSTEP_DIR)/$$name.log 2>&1 \
	    || { tail -20 $(LOCKSTEP_DIR)/$$name.log; exit 1; }; \
	  grep -Eq '^lockstep: [0-9]+ cycles, 0 mismatches$$' $(LOCKSTEP_DIR)/$$name.log || { tail -20 $(LOCKSTEP_DIR)/$$name.log; exit 1; }; \
	  grep -E '^lockstep:' $(LOCKSTEP_DIR)/$$name.log; \
	done
	sed -f tests/cases/lockstep_half_gate_shut.sed $(LOCKSTEP_DIR)/twin/clock_reset.sv > $(LOCKSTEP_DIR)/shut/clock_reset.sv
	if cmp -s $(LOCKSTEP_DIR)/twin/clock_reset.sv $(LOCKSTEP_DIR)/shut/clock_reset.sv; then \
	  echo "lockstep_half_gate_shut.sed changes nothing"; exit 1; fi
	if $(LOCKSTEP_SIM) $(LOCKSTEP_SHUT) +script=$(LEVEL_CASES)workload.hex > $(LOCKSTEP_DIR)/half_gate_shut.log 2>&1; then \
	  echo "lockstep passed a shut half-rate gate"; exit 1; fi
	grep -q '^lockstep MISMATCH' $(LOCKSTEP_DIR)/half_gate_shut.log \
	  || { echo "the shut half-rate gate did not reach the pin comparison"; tail -20 $(LOCKSTEP_DIR)/half_gate_shut.log; exit 1; }
	echo "Shut half-rate gate rejected: $$(grep -A2 -m1 '^lockstep MISMATCH' $(LOCKSTEP_DIR)/half_gate_shut.log | tr -s ' ' | paste -sd ' ')"
