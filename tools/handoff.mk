# ============================================================================
# handoff.mk  Hand-off views of the routed chip with laypnr
# ============================================================================

HANDOFF_DIR   ?= build/handoff$(LEVEL_SUFFIX)
HANDOFF_ODB   ?= $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_GDS   ?= $(LAYOUT_GDS)
HANDOFF_LOGS   = $(HANDOFF_DIR)/logs
HANDOFF_RUN    = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/handoff.tcl) \
                 HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
                 HANDOFF_WORK=$(abspath $(HANDOFF_LOGS))
HANDOFF_VIEWS  = $(addprefix $(SYNTH_TOP),.gds .lef .v _pg.v _slow.spef _typ.spef _fast.spef \
                 _pads.csv _func.sdc _shift.sdc _slow.lib _typ.lib _fast.lib)

# $(1) session name, $(2) session variables
define handoff_session
$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_$(1) $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
  || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

.PHONY: handoff handoff-views handoff-read handoff-pads

# The views, their read-back and the pad check, then no error message in
# any log and no SPEF node that the netlist lacks.
handoff: handoff-read handoff-pads
	if grep -E -i -n '^\[?error|\berror:' $(HANDOFF_LOGS)/*.log; then \
	  echo "hand-off logs hold error messages"; exit 1; fi
	if grep -E -n 'spef: net .* has no (pin|node) ' $(HANDOFF_LOGS)/read_timer_*.log; then \
	  echo "the SPEF names pins that the netlist lacks"; exit 1; fi
	ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# GDS, LEF abstract, netlists, parasitics and pad list, the constraints of
# both modes and a Liberty model at each corner, from the routed database.
# The layout is taken as it stands and never rebuilt from here.
handoff-views:
	test -s $(HANDOFF_ODB) && test -s $(HANDOFF_GDS) \
	  || { echo "no routed database or GDS in $(LAYOUT_DIR)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(SYNTH_TOP).gds
	$(call handoff_session,layout,HANDOFF_VIEW=layout)
	for mode in func shift; do \
	  sdc=$(abspath $(LAYOUT_SDC)); [ $$mode = shift ] && sdc=$(abspath $(LAYOUT_SHIFT_SDC)); \
	  $(call handoff_session,sdc_$$mode,HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc); \
	done
	for corner in slow typ fast; do \
	  $(call handoff_session,timing_$$corner,HANDOFF_VIEW=timing HANDOFF_CORNER=$$corner \
	    HANDOFF_SDC=$(abspath $(LAYOUT_SDC))); \
	done
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "hand-off view $$view is missing or empty"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# The router reads both netlists and the abstract, the timer the models and
# each SPEF once, with the functional constraints at every corner and the
# shift constraints at the slow one.
handoff-read: handoff-views
	$(call handoff_session,read_netlist_pg,HANDOFF_VIEW=netlist HANDOFF_NETLIST=$(SYNTH_TOP)_pg.v)
	$(call handoff_session,read_netlist,HANDOFF_VIEW=netlist HANDOFF_NETLIST=$(SYNTH_TOP).v)
	$(call handoff_session,read_abstract,HANDOFF_VIEW=abstract)
	for corner in slow typ fast; do \
	  $(call handoff_session,read_model_$$corner,HANDOFF_VIEW=model HANDOFF_CORNER=$$corner); \
	  $(call handoff_session,read_timer_func_$$corner,HANDOFF_VIEW=timer HANDOFF_MODE=func HANDOFF_CORNER=$$corner); \
	done
	$(call handoff_session,read_timer_shift_slow,HANDOFF_VIEW=timer HANDOFF_MODE=shift HANDOFF_CORNER=slow)
	grep -h '^handoff:' $(HANDOFF_LOGS)/*.log

# ----------------------------------------------------------------------------
# Pad list
# ----------------------------------------------------------------------------

# The check must also reject a list with two pads swapped.
handoff-pads: handoff-views
	python3 scripts/check_pads.py --pads $(HANDOFF_DIR)/$(SYNTH_TOP)_pads.csv
	sed -f tests/cases/pads_swapped.sed $(HANDOFF_DIR)/$(SYNTH_TOP)_pads.csv > $(HANDOFF_LOGS)/pads_swapped.csv
	if python3 scripts/check_pads.py --pads $(HANDOFF_LOGS)/pads_swapped.csv > $(HANDOFF_LOGS)/pads_swapped.log; then \
	  echo "pad check passed two swapped pads"; exit 1; fi
	grep -q 'lead 2: din\[14\] where the pad order has din\[15\]' $(HANDOFF_LOGS)/pads_swapped.log
	echo "pad check rejected two swapped pads"
