# ============================================================================
# clocks.mk  Duty-cycle timing of the routed chip with laypnr
# ============================================================================

DUTY_ODB   ?= $(LAYOUT_RESULTS)/6_final.odb
DUTY_DIR    = $(LAYOUT_DIR)/duty_cycle
DUTY_RUN    = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/duty_cycle.tcl) DUTY_ODB=$(abspath $(DUTY_ODB))

.PHONY: duty-cycle

# Both modes at slow and fast, at the 45% and 55% limits of the board's
# clock and with the constraints' own model. An 80% duty cycle must fail.
duty-cycle: $(DUTY_ODB) $(LAYOUT_RESULTS)/route_slow.spef $(LAYOUT_RESULTS)/route_fast.spef
	mkdir -p $(DUTY_DIR)
	status=0; \
	for mode in func; do \
	  sdc=$(abspath $(LAYOUT_SDC)); [ $$mode = shift ] && sdc=$(abspath $(LAYOUT_SHIFT_SDC)); \
	  for corner in slow fast; do \
	    for duty in 45 55 model; do \
	      $(DUTY_RUN) RUN_LOG_NAME_STEM=duty_$${mode}_$${corner}_$$duty DUTY_MODE=$$mode DUTY_CORNER=$$corner \
	        DUTY_CYCLE=$$duty DUTY_SDC=$$sdc DUTY_SPEF=$(abspath $(LAYOUT_RESULTS))/route_$$corner.spef \
	        DUTY_REPORT=$(abspath $(DUTY_DIR))/duty_$${mode}_$${corner}_$$duty.rpt \
	        > $(DUTY_DIR)/duty_$${mode}_$${corner}_$$duty.log 2>&1 || status=1; \
	      cat $(DUTY_DIR)/duty_$${mode}_$${corner}_$$duty.rpt || status=1; \
	    done; \
	  done; \
	done; \
	if $(DUTY_RUN) RUN_LOG_NAME_STEM=duty_bad DUTY_MODE=func DUTY_CORNER=slow DUTY_CYCLE=80 \
	    DUTY_SDC=$(abspath $(LAYOUT_SDC)) DUTY_SPEF=$(abspath $(LAYOUT_RESULTS))/route_slow.spef \
	    DUTY_REPORT=$(abspath $(DUTY_DIR))/duty_bad.rpt > $(DUTY_DIR)/duty_bad.log 2>&1; then \
	  echo "duty-cycle check passed an 80% duty cycle"; status=1; \
	else grep -q FAIL $(DUTY_DIR)/duty_bad.rpt && echo "duty-cycle check rejected an 80% duty cycle" || status=1; fi; \
	exit $$status
