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
	if $(TAP_RUN) RUN_LOG_NAME_STEM=tap_latency_bad TAP_CORNER=slow TAP_LIMIT_NS=91.424 \
	    TAP_SPEF=$(abspath $(LAYOUT_RESULTS))/route_slow.spef > $(LAYOUT_DIR)/tap_latency_bad.log 2>&1; then \
	  echo "tap latency check passed a limit of eight periods"; exit 1; fi
	grep -q 'tap latency slow: .* [1-9][0-9]* failed' $(LAYOUT_DIR)/tap_latency_bad.log
	echo "tap latency check rejected a limit of eight periods"
