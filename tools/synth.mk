# ============================================================================
# synth.mk  Synthesis, cell counts and equivalence checks
# ============================================================================

SYNTH_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_DIR       ?= build/synth
SYNTH_RTL       := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SYNTH_NETLIST   := $(SYNTH_DIR)/anguilla_synth.v
PLACED_DEF      ?= build/anguilla/placed.def

# eqcheck refuses paths through symbolic links, and build may be one.
EQCHECK_ROOT    = $(or $(realpath build),$(CURDIR)/build)/frontend

# ----------------------------------------------------------------------------
# Band count variant
# ----------------------------------------------------------------------------

# SYNTH_BANDS=3 synthesizes a copy of the package with that band count into
# its own folder, for size comparisons.
ifdef SYNTH_BANDS
SYNTH_DIR       := build/synth_bands$(SYNTH_BANDS)
SYNTH_NETLIST   := $(SYNTH_DIR)/anguilla_synth.v
SYNTH_RTL       := $(patsubst rtl/anguilla_pkg.sv,$(SYNTH_DIR)/anguilla_pkg.sv,$(SYNTH_RTL))

$(SYNTH_DIR)/anguilla_pkg.sv: rtl/anguilla_pkg.sv
	mkdir -p $(SYNTH_DIR)
	sed -E 's/(NUM_BANDS *= *)[0-9]+/\1$(SYNTH_BANDS)/' $< > $@
	grep -q 'NUM_BANDS *= *$(SYNTH_BANDS);' $@
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth counts equivalence-synth equivalence

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc $(wildcard design.json) $(SYNTH_RTL)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

counts: $(SYNTH_DIR)/counts.txt

$(SYNTH_DIR)/counts.txt: $(SYNTH_NETLIST) tools/counts.tcl
	gatesyn tools/counts.tcl $(SYNTH_NETLIST) $@ > $(SYNTH_DIR)/counts.log 2>&1 || (tail -30 $(SYNTH_DIR)/counts.log; exit 1)
	cat $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Each check runs in a fresh folder with its inputs one level below. Only
# exit code 0 passes.
equivalence-synth: $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_ROOT)/eqcheck_synth
	mkdir -p $(EQCHECK_ROOT)/eqcheck_synth/inputs
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/words.v $(SYNTH_DIR)/reference.v.boxes $(EQCHECK_ROOT)/eqcheck_synth/inputs/
	cp $(SYNTH_NETLIST) $(EQCHECK_ROOT)/eqcheck_synth/inputs/netlist.v
	sed 's|@KIT@|$(SYNTH_KIT)|g' tools/eqcheck/synth.yaml > $(EQCHECK_ROOT)/eqcheck_synth/job.yaml
	cd $(EQCHECK_ROOT)/eqcheck_synth && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	grep Verdict $(EQCHECK_ROOT)/eqcheck_synth/eqcheck.out

equivalence: $(SYNTH_NETLIST)
	test -f $(PLACED_DEF)
	rm -rf $(EQCHECK_ROOT)/eqcheck_placed
	mkdir -p $(EQCHECK_ROOT)/eqcheck_placed/inputs
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/words.v $(SYNTH_DIR)/reference.v.boxes $(EQCHECK_ROOT)/eqcheck_placed/inputs/
	PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(EQCHECK_ROOT)/eqcheck_placed/inputs/netlist.v \
	    laypnr -exit -no_init -threads 4 tools/eqcheck/placed_netlist.tcl > $(EQCHECK_ROOT)/eqcheck_placed/netlist.log 2>&1 || (tail -20 $(EQCHECK_ROOT)/eqcheck_placed/netlist.log; exit 1)
	sed 's|@KIT@|$(SYNTH_KIT)|g' tools/eqcheck/placed.yaml > $(EQCHECK_ROOT)/eqcheck_placed/job.yaml
	cd $(EQCHECK_ROOT)/eqcheck_placed && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	grep Verdict $(EQCHECK_ROOT)/eqcheck_placed/eqcheck.out
