# ============================================================================
# eco.mk  Metal-only ECO of a released part with laypnr
# ============================================================================

# The ECO levels start from their released part's layout, which make
# rebuilds from the frozen RTL and scripts in that part's own folders.
ifneq ($(ECO_START),)

START_DIR         := build/$(ECO_START)
START_SUFFIX      := $(if $(filter anguilla_lf,$(ECO_START)),_lf)
START_CONFIG      := $(shell python3 -c 'import json; print(json.load(open("design$(START_SUFFIX).json"))["flow"]["config"])')
START_RESULTS      = $(abspath $(START_DIR))/flow/results/ihp-sg13g2/$(LAYOUT_NICKNAME)/base
START_NETLIST     := build/synth$(START_SUFFIX)/$(patsubst %_chip,%,$(SYNTH_TOP))_synth.v
START_DEF         := $(START_DIR)/final.def
START_GDS         := $(START_DIR)/$(ECO_START).gds
START_DIGESTS     := eco/release_2.0_$(ECO_START).sha256

ECO_GATE_MASTER   ?= sg13g2_slgcp_1
ECO_MAX_FANOUT    ?= 8
ECO_SPARES        := $(if $(filter anguilla_lf,$(ECO_START)),1,0)
ECO_CONNECT_RUN    = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_connect.tcl) \
                     ECO_GATE_MASTER=$(ECO_GATE_MASTER) ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) ECO_SPARES=$(ECO_SPARES)
ECO_ROUTE_CORES   ?= 8
ECO_ROUTE_RUN      = $(LAYOUT_MAKE) run NUM_CORES=$(ECO_ROUTE_CORES) RUN_SCRIPT=$(abspath flow/eco_route.tcl)
ECO_SPLICE_RUN     = $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/eco_splice.tcl)

.PHONY: eco-start eco-start-check eco-connect-placed eco-connect eco-route

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The start is built once, by its own level or here, and never rebuilt
# from this level.
eco-start: $(START_RESULTS)/6_final.odb

$(START_RESULTS)/6_final.odb:
	$(MAKE) LEVEL=$(ECO_START) synth place route

$(START_DIR)/placed.odb:
	$(MAKE) LEVEL=$(ECO_START) synth place

# The rebuilt start against the digests of release 2.0's netlist, routed
# DEF and GDS. Since the SPI slave repair the parts are laid out anew, so
# this passes only at commit 589d3db (release 3.0) and make signoff leaves
# it out.
eco-start-check: $(START_DIGESTS)
	python3 scripts/check_digests.py --digests $(START_DIGESTS) \
	  --file netlist=$(START_NETLIST) --file def=$(START_DEF) --file gds=$(START_GDS)

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

# On the start's placed database for CI, and on its routed one for the
# release. Both write the table of moved pins.
eco-connect-placed: $(LAYOUT_DIR)/placed.def

$(LAYOUT_DIR)/placed.def: $(START_DIR)/placed.odb flow/eco_connect.tcl
	mkdir -p $(LAYOUT_DIR)
	$(ECO_CONNECT_RUN) RUN_LOG_NAME_STEM=eco_connect_placed ECO_CONNECT_INPUT=$(abspath $<) \
	  ECO_CONNECT_OUTPUT=$(abspath $(LAYOUT_DIR))/placed.odb ECO_CONNECT_DEF=$(abspath $@).tmp \
	  ECO_CONNECT_CHANGES=$(abspath $(LAYOUT_DIR))/placed_changes.tsv > $(LAYOUT_DIR)/eco_connect_placed.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/eco_connect_placed.log; exit 1; }
	grep -E 'FLW-097[56]' $(LAYOUT_DIR)/eco_connect_placed.log
	mv $@.tmp $@

eco-connect: $(LAYOUT_DIR)/connected.odb

$(LAYOUT_DIR)/connected.odb: $(START_RESULTS)/6_final.odb flow/eco_connect.tcl
	mkdir -p $(LAYOUT_DIR)
	$(ECO_CONNECT_RUN) RUN_LOG_NAME_STEM=eco_connect ECO_CONNECT_INPUT=$< \
	  ECO_CONNECT_OUTPUT=$(abspath $@).tmp ECO_CONNECT_DEF=$(abspath $(LAYOUT_DIR))/connected.def \
	  ECO_CONNECT_CHANGES=$(abspath $(LAYOUT_DIR))/changes.tsv > $(LAYOUT_DIR)/eco_connect.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/eco_connect.log; exit 1; }
	grep -E 'FLW-097[56]' $(LAYOUT_DIR)/eco_connect.log
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The changed nets are routed in a copy in which every other net is held
# as special wiring, and their wires are then copied into the connected
# database, which the flow's final report and GDS steps take as its filled
# database.
eco-route: $(LAYOUT_DIR)/final.def

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/connected.odb flow/eco_route.tcl flow/eco_splice.tcl flow/final.tcl
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS)
	$(ECO_ROUTE_RUN) RUN_LOG_NAME_STEM=eco_route ECO_ROUTE_INPUT=$(abspath $<) \
	  ECO_ROUTE_CHANGES=$(abspath $(LAYOUT_DIR))/changes.tsv ECO_ROUTE_WIRES=$(abspath $(LAYOUT_DIR))/wires.tcl \
	  ECO_ROUTE_REPORT=$(abspath $(LAYOUT_DIR))/eco_route.rpt > $(LAYOUT_DIR)/eco_route.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/eco_route.log; exit 1; }
	$(ECO_SPLICE_RUN) RUN_LOG_NAME_STEM=eco_splice ECO_SPLICE_INPUT=$(abspath $<) \
	  ECO_SPLICE_WIRES=$(abspath $(LAYOUT_DIR))/wires.tcl ECO_SPLICE_CHANGES=$(abspath $(LAYOUT_DIR))/changes.tsv \
	  ECO_SPLICE_OUTPUT=$(LAYOUT_RESULTS)/6_1_fill.odb > $(LAYOUT_DIR)/eco_splice.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/eco_splice.log; exit 1; }
	cp $(START_RESULTS)/5_route.sdc $(START_RESULTS)/6_1_fill.sdc $(LAYOUT_RESULTS)/
	$(ROUTE_MAKE) -o $(LAYOUT_RESULTS)/6_1_fill.odb -o $(LAYOUT_RESULTS)/6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_DIR)/final.odb
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	$(call stage_timing,route,6_final.odb,extracted)

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Every net but the ECO's must keep its wiring, and cells, pins and supply
# wiring must equal the start's. A copy with another net's wire moved must
# fail.
ECO_RUN_NAME ?= $(error ECO_RUN_NAME must name the run, e.g. R26)
ECO_TABLE    ?= doc/eco_nets$(LEVEL_SUFFIX).rst
ECO_PICTURE  ?= $(FIGURES)/eco$(LEVEL_SUFFIX).png
ECO_TABLE_RUN = python3 scripts/eco_table.py --start $(START_DEF) --changes $(LAYOUT_DIR)/changes.tsv \
                --route $(LAYOUT_DIR)/eco_route.rpt --level $(LEVEL) --gate-master $(ECO_GATE_MASTER)

.PHONY: eco-table

eco-table: $(LAYOUT_DIR)/final.def scripts/eco_table.py tests/cases/eco_def_other_net.sed
	sed -f tests/cases/eco_def_other_net.sed $(LAYOUT_DIR)/final.def > $(LAYOUT_DIR)/eco_def_other_net.def
	if cmp -s $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/eco_def_other_net.def; then echo "eco_def_other_net.sed changes nothing"; exit 1; fi
	if $(ECO_TABLE_RUN) --eco $(LAYOUT_DIR)/eco_def_other_net.def --run bad --command bad > $(LAYOUT_DIR)/eco_def_other_net.log; then \
	  echo "the net comparison passed a moved wire"; exit 1; fi
	grep -q 'changed but is not an ECO net' $(LAYOUT_DIR)/eco_def_other_net.log || { cat $(LAYOUT_DIR)/eco_def_other_net.log; exit 1; }
	echo "Bad DEF rejected: $$(grep -m1 'FAIL' $(LAYOUT_DIR)/eco_def_other_net.log)"
	mkdir -p $(FIGURES)
	$(ECO_TABLE_RUN) --eco $< --run $(ECO_RUN_NAME) --command "make eco-table LEVEL=$(LEVEL) ECO_RUN_NAME=$(ECO_RUN_NAME)" \
	  $(addprefix --lef ,$(PICTURE_LEFS)) --picture $(ECO_PICTURE) --out $(ECO_TABLE)

endif

# ----------------------------------------------------------------------------
# Test enable trace
# ----------------------------------------------------------------------------

# Every clock gate's SCE must reach the scan_en port through buffers and
# inverter pairs at the ECO levels and the 100 MHz grade, where a copy with
# one enable on test_mode and one tied low must fail. The released levels
# only report.
SCE_TRACE_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
SCE_TRACE_DIR  = $(LAYOUT_DIR)/sce_trace
SCE_TRACE_RUN  = SCE_TRACE_MASTER=$(or $(ECO_GATE_MASTER),sg13g2_slgcp_1) SCE_TRACE_ODB=$(abspath $(SCE_TRACE_ODB)) \
                 laypnr -exit -no_init -threads 2 $(abspath scripts/sce_trace.tcl)

.PHONY: sce-trace

sce-trace: $(SCE_TRACE_ODB) scripts/sce_trace.tcl tests/cases/sce_bad_copy.tcl
	mkdir -p $(SCE_TRACE_DIR)
	SCE_TRACE_REQUIRED=$(if $(or $(ECO_START),$(GRADE_RTL)),1,0) $(SCE_TRACE_RUN) > $(SCE_TRACE_DIR)/trace.log 2>&1 \
	  || { grep -E '^sce (fault|trace)' $(SCE_TRACE_DIR)/trace.log || tail -20 $(SCE_TRACE_DIR)/trace.log; exit 1; }
	grep -E '^sce trace:' $(SCE_TRACE_DIR)/trace.log
ifneq ($(or $(ECO_START),$(GRADE_RTL)),)
	if SCE_TRACE_REQUIRED=1 SCE_TRACE_EDIT=$(abspath tests/cases/sce_bad_copy.tcl) $(SCE_TRACE_RUN) \
	    > $(SCE_TRACE_DIR)/bad_copy.log 2>&1; then echo "trace passed a copy with one enable on test_mode and one tied"; exit 1; fi
	grep -q '^sce fault .* port *test_mode ' $(SCE_TRACE_DIR)/bad_copy.log && grep -q '^sce fault .* tie ' $(SCE_TRACE_DIR)/bad_copy.log \
	  || { tail -20 $(SCE_TRACE_DIR)/bad_copy.log; exit 1; }
	echo "Bad copy rejected: $$(grep -E '^sce trace:' $(SCE_TRACE_DIR)/bad_copy.log)"
endif

# ----------------------------------------------------------------------------
# Release digests
# ----------------------------------------------------------------------------

# A released level's built files against those of its release: the parts'
# netlist, routed DEF and GDS those of release 2.0, and the ECO levels' DEF
# and GDS those of release 2.1. A level missing from this list was never
# released and passes with a note. The check must also reject a DEF copy
# with one wire moved. The SPI slave repair lays every level out anew, so
# this passes only at commit 589d3db (release 3.0) and make signoff leaves
# it out.
RELEASE_OF_anguilla        := 2.0
RELEASE_OF_anguilla_lf     := 2.0
RELEASE_OF_anguilla_eco    := 2.1
RELEASE_OF_anguilla_lf_eco := 2.1

RELEASE_NAME     = $(RELEASE_OF_$(LEVEL))
RELEASE_DIGESTS ?= eco/release_$(RELEASE_NAME)_$(LEVEL).sha256
RELEASE_NETLIST ?= $(SYNTH_NETLIST)
RELEASE_DEF     ?= $(LAYOUT_DIR)/final.def
RELEASE_GDS     ?= $(LAYOUT_GDS)
RELEASE_FILES    = $(if $(ECO_START),,netlist=$(RELEASE_NETLIST)) def=$(RELEASE_DEF) gds=$(RELEASE_GDS)
RELEASE_BAD      = $(basename $(RELEASE_DEF))_moved_wire
RELEASE_CHECK    = python3 scripts/check_digests.py --digests $(RELEASE_DIGESTS)

.PHONY: release-digest-check

release-digest-check:
ifeq ($(RELEASE_NAME),)
	@echo "$(LEVEL) is not a released level and has no release digests"
else
	test -f $(RELEASE_DIGESTS) || { echo "released level $(LEVEL) has no digests in $(RELEASE_DIGESTS)"; exit 1; }
	for item in $(RELEASE_FILES); do test -f $${item#*=} || { echo "$${item#*=} is not built"; exit 1; }; done
	sed -f tests/cases/eco_def_other_net.sed $(RELEASE_DEF) > $(RELEASE_BAD).def
	if cmp -s $(RELEASE_DEF) $(RELEASE_BAD).def; then echo "eco_def_other_net.sed changes nothing"; exit 1; fi
	if $(RELEASE_CHECK) --file def=$(RELEASE_BAD).def > $(RELEASE_BAD).log 2>&1; then \
	  echo "the digest check passed a DEF with a moved wire"; exit 1; fi
	grep -q '^def .* differs from ' $(RELEASE_BAD).log || { cat $(RELEASE_BAD).log; exit 1; }
	echo "Bad DEF rejected: $$(grep -m1 '^def ' $(RELEASE_BAD).log)"
	$(RELEASE_CHECK) $(addprefix --file ,$(RELEASE_FILES))
	echo "$(LEVEL): $(words $(RELEASE_FILES)) files equal release $(RELEASE_NAME)"
endif
