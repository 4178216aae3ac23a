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
