# ============================================================================
# checks.mk  Own measurements on the routed chip with laypnr
# ============================================================================

BUS_ODB   ?= $(LAYOUT_RESULTS)/6_final.odb
BUS_SPEF  ?= $(LAYOUT_RESULTS)/route_slow.spef
BUS_RUN    = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/bus_slack.tcl) \
             BUS_ODB=$(abspath $(BUS_ODB)) BUS_SPEF=$(abspath $(BUS_SPEF)) BUS_SDC=$(abspath $(LAYOUT_SDC))

.PHONY: bus-slack

# The check must also fail when the margin is set beyond every stage.
bus-slack: $(BUS_ODB) $(BUS_SPEF)
	$(BUS_RUN) RUN_LOG_NAME_STEM=bus_slack > $(LAYOUT_DIR)/bus_slack.log 2>&1 || (tail -20 $(LAYOUT_DIR)/bus_slack.log; exit 1)
	grep -E '^(bus stage|sample|tap|energy|flags|output|configuration|bus stages:)' $(LAYOUT_DIR)/bus_slack.log
	if $(BUS_RUN) RUN_LOG_NAME_STEM=bus_slack_bad BUS_MARGIN_NS=20 > $(LAYOUT_DIR)/bus_slack_bad.log 2>&1; then \
	  echo "bus slack check passed a margin of 20 ns"; exit 1; fi
	grep -q 'bus stages: [1-9][0-9]* failed' $(LAYOUT_DIR)/bus_slack_bad.log
	echo "bus slack check rejected a margin of 20 ns"

# ----------------------------------------------------------------------------
# Tap latency
# ----------------------------------------------------------------------------

TAP_ODB   ?= $(BUS_ODB)
TAP_RUN    = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/tap_latency.tcl) \
             TAP_ODB=$(abspath $(TAP_ODB)) TAP_SDC=$(abspath $(LAYOUT_SDC))

.PHONY: tap-latency

# Slow and fast corners, then a limit below the budget, which must fail.
tap-latency: $(TAP_ODB) $(LAYOUT_RESULTS)/route_slow.spef $(LAYOUT_RESULTS)/route_fast.spef
	for corner in slow fast; do \
	  $(TAP_RUN) RUN_LOG_NAME_STEM=tap_latency_$$corner TAP_CORNER=$$corner \
	    TAP_SPEF=$(abspath $(LAYOUT_RESULTS))/route_$$corner.spef > $(LAYOUT_DIR)/tap_latency_$$corner.log 2>&1 \
	    || { tail -25 $(LAYOUT_DIR)/tap_latency_$$corner.log; exit 1; }; \
	  grep -E '^tap latency' $(LAYOUT_DIR)/tap_latency_$$corner.log; \
	done
	if $(TAP_RUN) RUN_LOG_NAME_STEM=tap_latency_bad TAP_CORNER=slow TAP_LIMIT_NS=$$(awk 'BEGIN { print 8 * $(CORE_PERIOD_NS) }') \
	    TAP_SPEF=$(abspath $(LAYOUT_RESULTS))/route_slow.spef > $(LAYOUT_DIR)/tap_latency_bad.log 2>&1; then \
	  echo "tap latency check passed a limit of eight periods"; exit 1; fi
	grep -q 'tap latency slow: .* [1-9][0-9]* failed' $(LAYOUT_DIR)/tap_latency_bad.log
	echo "tap latency check rejected a limit of eight periods"

# ----------------------------------------------------------------------------
# Bus plan
# ----------------------------------------------------------------------------

BUS_RUN_NAME   ?= $(error BUS_RUN_NAME must name the run, e.g. R8)
BUS_PLAN_CSV   ?= $(LAYOUT_DIR)/bus_report.csv
BUS_PLAN_TABLE ?= doc/bus_routed$(LEVEL_SUFFIX).rst
BUS_PLAN_RUN    = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/bus_report.tcl) \
                  BUS_ODB=$(abspath $(BUS_ODB)) BUS_SPEF=$(abspath $(BUS_SPEF)) BUS_SDC=$(abspath $(LAYOUT_SDC))

.PHONY: bus-plan

# The table is written only from a passing report. The check must also fail
# when the margin is set beyond every stage.
bus-plan: $(BUS_ODB) $(BUS_SPEF)
	$(BUS_PLAN_RUN) RUN_LOG_NAME_STEM=bus_report BUS_CSV=$(abspath $(BUS_PLAN_CSV)) \
	  > $(LAYOUT_DIR)/bus_report.log 2>&1 || (grep -E '^bus ' $(LAYOUT_DIR)/bus_report.log; tail -5 $(LAYOUT_DIR)/bus_report.log; exit 1)
	grep -E '^bus ' $(LAYOUT_DIR)/bus_report.log
	python3 scripts/bus_table.py --csv $(BUS_PLAN_CSV) --run $(BUS_RUN_NAME) \
	  --command "make bus-plan $(if $(LEVEL_SUFFIX),LEVEL=$(LEVEL) )BUS_RUN_NAME=$(BUS_RUN_NAME)" --out $(BUS_PLAN_TABLE)
	if $(BUS_PLAN_RUN) RUN_LOG_NAME_STEM=bus_report_bad BUS_MARGIN_NS=20 \
	    BUS_CSV=$(abspath $(LAYOUT_DIR))/bus_report_bad.csv > $(LAYOUT_DIR)/bus_report_bad.log 2>&1; then \
	  echo "bus plan check passed a margin of 20 ns"; exit 1; fi
	grep -q 'bus plan: [1-9][0-9]* failed' $(LAYOUT_DIR)/bus_report_bad.log
	echo "bus plan check rejected a margin of 20 ns"

# ----------------------------------------------------------------------------
# Port margins
# ----------------------------------------------------------------------------

PORT_RUN = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/port_margins.tcl) \
           PORT_ODB=$(abspath $(BUS_ODB)) PORT_SDC=$(abspath $(LAYOUT_SDC))

.PHONY: port-margins

# Slow and fast corners, then a least margin of 20 ns, which must fail.
port-margins: $(BUS_ODB) $(LAYOUT_RESULTS)/route_slow.spef $(LAYOUT_RESULTS)/route_fast.spef
	for corner in slow fast; do \
	  $(PORT_RUN) RUN_LOG_NAME_STEM=port_margins_$$corner PORT_CORNER=$$corner \
	    PORT_SPEF=$(abspath $(LAYOUT_RESULTS))/route_$$corner.spef > $(LAYOUT_DIR)/port_margins_$$corner.log 2>&1 \
	    || { grep -E '^port margin' $(LAYOUT_DIR)/port_margins_$$corner.log; tail -5 $(LAYOUT_DIR)/port_margins_$$corner.log; exit 1; }; \
	  grep -E '^port margin' $(LAYOUT_DIR)/port_margins_$$corner.log; \
	done
	if $(PORT_RUN) RUN_LOG_NAME_STEM=port_margins_bad PORT_CORNER=slow PORT_MARGIN_NS=20 \
	    PORT_SPEF=$(abspath $(LAYOUT_RESULTS))/route_slow.spef > $(LAYOUT_DIR)/port_margins_bad.log 2>&1; then \
	  echo "port margin check passed a least margin of 20 ns"; exit 1; fi
	grep -q 'port margins slow: [1-9][0-9]* failed' $(LAYOUT_DIR)/port_margins_bad.log
	echo "port margin check rejected a least margin of 20 ns"

# ----------------------------------------------------------------------------
# scan_en arrival
# ----------------------------------------------------------------------------

SCAN_EN_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
SCAN_EN_DIR ?= $(LAYOUT_DIR)
SCAN_EN_RUN  = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/scan_en_arrival.tcl) \
               SCAN_EN_ODB=$(abspath $(SCAN_EN_ODB)) SCAN_EN_SDC=$(abspath $(LAYOUT_SHIFT_SDC))

.PHONY: scan-en-arrival

# Slow and fast corners, one session each, then a hold of 100 ns more,
# which must leave no window.
scan-en-arrival: $(SCAN_EN_ODB) $(LAYOUT_RESULTS)/route_slow.spef $(LAYOUT_RESULTS)/route_fast.spef
	mkdir -p $(SCAN_EN_DIR)
	for corner in slow fast; do \
	  $(SCAN_EN_RUN) RUN_LOG_NAME_STEM=scan_en_arrival_$$corner SCAN_EN_CORNER=$$corner \
	    SCAN_EN_SPEF=$(abspath $(LAYOUT_RESULTS))/route_$$corner.spef \
	    SCAN_EN_PINS=$(abspath $(SCAN_EN_DIR))/scan_en_arrival_$$corner.tsv \
	    > $(SCAN_EN_DIR)/scan_en_arrival_$$corner.log 2>&1 \
	    || { grep -E '^scan_en' $(SCAN_EN_DIR)/scan_en_arrival_$$corner.log; tail -5 $(SCAN_EN_DIR)/scan_en_arrival_$$corner.log; exit 1; }; \
	  grep -E '^scan_en (arrival [a-z]+ all|window)' $(SCAN_EN_DIR)/scan_en_arrival_$$corner.log; \
	done
	if $(SCAN_EN_RUN) RUN_LOG_NAME_STEM=scan_en_arrival_bad SCAN_EN_CORNER=slow SCAN_EN_HOLD_EXTRA_NS=100 \
	    SCAN_EN_SPEF=$(abspath $(LAYOUT_RESULTS))/route_slow.spef \
	    SCAN_EN_PINS=$(abspath $(SCAN_EN_DIR))/scan_en_arrival_bad.tsv \
	    > $(SCAN_EN_DIR)/scan_en_arrival_bad.log 2>&1; then \
	  echo "scan_en arrival check passed a hold of 100 ns more"; exit 1; fi
	grep -q 'scan_en window slow: empty' $(SCAN_EN_DIR)/scan_en_arrival_bad.log
	echo "scan_en arrival check rejected a hold of 100 ns more"
