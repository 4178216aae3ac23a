# ============================================================================
# handoff.mk  Hand-off views of the routed chip with laypnr
# ============================================================================

HANDOFF_DIR  ?= build/handoff
HANDOFF_ODB  ?= $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_GDS  ?= $(LAYOUT_DIR)/anguilla.gds
HANDOFF_RUN   = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/handoff.tcl) \
                HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))
HANDOFF_VIEWS = anguilla_chip.gds anguilla_chip.lef anguilla_chip.v anguilla_chip_pg.v \
                anguilla_chip.spef anguilla_chip_pads.csv anguilla_chip_func.sdc \
                anguilla_chip_shift.sdc anguilla_chip_slow.lib anguilla_chip_typ.lib \
                anguilla_chip_fast.lib

.PHONY: handoff

# GDS, LEF abstract, netlists, parasitics, pad list, constraints of both
# modes and a Liberty model at each corner, from the routed database. The
# target fails if a view is missing or empty, or a model lacks the chip's
# cell.
handoff: $(HANDOFF_ODB) $(HANDOFF_GDS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/anguilla_chip.gds
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_layout HANDOFF_VIEW=layout \
	  > $(HANDOFF_DIR)/layout.log 2>&1 || { tail -20 $(HANDOFF_DIR)/layout.log; exit 1; }
	for mode in func shift; do \
	  sdc=$(abspath $(LAYOUT_SDC)); [ $$mode = shift ] && sdc=$(abspath $(LAYOUT_SHIFT_SDC)); \
	  $(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_$$mode HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc \
	    > $(HANDOFF_DIR)/sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF_DIR)/sdc_$$mode.log; exit 1; }; \
	done
	for corner in slow typ fast; do \
	  $(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_$$corner HANDOFF_VIEW=timing HANDOFF_CORNER=$$corner \
	    HANDOFF_SDC=$(abspath $(LAYOUT_SDC)) \
	    > $(HANDOFF_DIR)/timing_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/timing_$$corner.log; exit 1; }; \
	  grep -Eq 'cell *\( *"?anguilla_chip"? *\)' $(HANDOFF_DIR)/anguilla_chip_$$corner.lib \
	    || { echo "anguilla_chip_$$corner.lib has no cell anguilla_chip"; exit 1; }; \
	done
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "hand-off view $$view is missing or empty"; exit 1; }; \
	done
	ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
