# ============================================================================
# synth.mk  Synthesis, cell counts and equivalence checks
# ============================================================================

SYNTH_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DESIGN_JSON     ?= design.json
SYNTH_DIR       ?= build/synth
design_key       = $(shell python3 -c 'import json, sys; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; print(" ".join(value) if isinstance(value, list) else value)')
SYNTH_TOP       := $(call design_key,top)
SYNTH_DEFINES   := $(call design_key,defines)
SYNTH_RTL       := $(call design_key,files)
SYNTH_MACROS    := $(call design_key,macros)
SYNTH_NETLIST   := $(SYNTH_DIR)/$(patsubst %_chip,%,$(SYNTH_TOP))_synth.v
PLACED_DEF      ?= $(LAYOUT_DIR)/placed.def

# The checker's job files take the level's top and macros.
EQCHECK_MACRO_LIBS = $(foreach macro,$(SYNTH_MACROS),, '@KIT@/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib')
EQCHECK_JOB        = sed -e "s|@MACRO_LIBS@|$(EQCHECK_MACRO_LIBS)|" -e 's|@TOP@|$(SYNTH_TOP)|g' -e 's|@KIT@|$(SYNTH_KIT)|g'

# eqcheck refuses paths through symbolic links, and build may be one.
EQCHECK_ROOT    = $(or $(realpath build),$(CURDIR)/build)/frontend$(if $(filter-out design.json,$(DESIGN_JSON)),_$(basename $(DESIGN_JSON)))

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

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc $(DESIGN_JSON) $(SYNTH_RTL)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_NETLIST=$(SYNTH_NETLIST) \
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

counts: $(SYNTH_DIR)/counts.txt

$(SYNTH_DIR)/counts.txt: $(SYNTH_NETLIST) tools/counts.tcl
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_MACROS="$(SYNTH_MACROS)" gatesyn tools/counts.tcl $(SYNTH_NETLIST) $@ > $(SYNTH_DIR)/counts.log 2>&1 || (tail -30 $(SYNTH_DIR)/counts.log; exit 1)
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
	$(EQCHECK_JOB) tools/eqcheck/synth.yaml > $(EQCHECK_ROOT)/eqcheck_synth/job.yaml
	cd $(EQCHECK_ROOT)/eqcheck_synth && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	grep Verdict $(EQCHECK_ROOT)/eqcheck_synth/eqcheck.out

# $(1) folder, $(2) placed DEF
define placed_job
rm -rf $(1)
mkdir -p $(1)/inputs
cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/words.v $(SYNTH_DIR)/reference.v.boxes $(1)/inputs/
PLACED_DEF=$(2) PLACED_MACROS="$(SYNTH_MACROS)" PLACED_NETLIST=$(1)/inputs/netlist.v \
    laypnr -exit -no_init -threads 4 tools/eqcheck/placed_netlist.tcl > $(1)/netlist.log 2>&1 || (tail -20 $(1)/netlist.log; exit 1)
$(EQCHECK_JOB) tools/eqcheck/placed.yaml > $(1)/job.yaml
endef

equivalence: $(SYNTH_NETLIST)
	test -f $(PLACED_DEF)
	$(call placed_job,$(EQCHECK_ROOT)/eqcheck_placed,$(PLACED_DEF))
	cd $(EQCHECK_ROOT)/eqcheck_placed && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	grep Verdict $(EQCHECK_ROOT)/eqcheck_placed/eqcheck.out

# At an ECO level the start's placed netlist, whose clock gates take
# test_mode, must be found different from the patched RTL with scan_en held
# low and test_mode free (exit 1).
.PHONY: equivalence-start

equivalence-start: $(SYNTH_NETLIST)
	test -n "$(ECO_START)" && test -f build/$(ECO_START)/placed.def
	$(call placed_job,$(EQCHECK_ROOT)/eqcheck_start,build/$(ECO_START)/placed.def)
	cd $(EQCHECK_ROOT)/eqcheck_start && { eqcheck --config job.yaml > eqcheck.out 2>&1; test $$? -eq 1; } \
	  || (tail -5 $(EQCHECK_ROOT)/eqcheck_start/eqcheck.out; echo "the start's clock gates on test_mode were not found"; exit 1)
	grep Verdict $(EQCHECK_ROOT)/eqcheck_start/eqcheck.out

# The netlist against the RTL of release 1.1, synthesized from that
# commit's own files with the repaired SPI slave of rtl/ in place of its
# own, with clock gates read as enables. A copy with one gate held shut
# must be found different (exit 1).
RELEASE_BASE ?= f5e1bd5
RELEASE_EQ    = $(EQCHECK_ROOT)/eqcheck_release

define release_job
rm -rf $(RELEASE_EQ)/$(1) && mkdir -p $(RELEASE_EQ)/$(1)/inputs
cp $(RELEASE_EQ)/base/build/synth/words.v $(RELEASE_EQ)/$(1)/inputs/base_words.v
cp $(RELEASE_EQ)/base/build/synth/reference.v.boxes $(RELEASE_EQ)/$(1)/inputs/base.v.boxes
cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/reference.v.boxes $(RELEASE_EQ)/$(1)/inputs/
$(EQCHECK_JOB) tools/eqcheck/release.yaml > $(RELEASE_EQ)/$(1)/job.yaml
endef

.PHONY: equivalence-release

equivalence-release: $(SYNTH_NETLIST) tools/eqcheck/release.yaml tests/cases/netlist_gate_closed.sed
	rm -rf $(RELEASE_EQ) && mkdir -p $(RELEASE_EQ)/base
	git archive $(RELEASE_BASE) | tar -x -C $(RELEASE_EQ)/base
	cp rtl/spi_slave.sv $(RELEASE_EQ)/base/rtl/spi_slave.sv
	$(MAKE) -C $(RELEASE_EQ)/base synth > $(RELEASE_EQ)/base.log 2>&1 || (tail -20 $(RELEASE_EQ)/base.log; exit 1)
	$(call release_job,good)
	cp $(SYNTH_NETLIST) $(RELEASE_EQ)/good/inputs/netlist.v
	cd $(RELEASE_EQ)/good && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	grep Verdict $(RELEASE_EQ)/good/eqcheck.out
	$(call release_job,bad)
	sed -f tests/cases/netlist_gate_closed.sed $(RELEASE_EQ)/good/inputs/netlist.v > $(RELEASE_EQ)/bad/inputs/netlist.v
	! cmp -s $(RELEASE_EQ)/good/inputs/netlist.v $(RELEASE_EQ)/bad/inputs/netlist.v
	cd $(RELEASE_EQ)/bad && { eqcheck --config job.yaml > eqcheck.out 2>&1; test $$? -eq 1; } || (tail -5 eqcheck.out; echo "a shut clock gate was not found"; exit 1)
	grep Verdict $(RELEASE_EQ)/bad/eqcheck.out

# A surviving mutant of the sign-off's mutant check that its prover could
# not take (the test enable of the delay line's clock gate stuck at 0),
# applied to the netlist and compared with the RTL with test_mode free. The
# same netlist with that gate held shut must be found different.
MUTANT_EQ = $(EQCHECK_ROOT)/eqcheck_mutant

define mutant_job
rm -rf $(MUTANT_EQ)/$(1) && mkdir -p $(MUTANT_EQ)/$(1)/inputs
cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/words.v $(SYNTH_DIR)/reference.v.boxes $(MUTANT_EQ)/$(1)/inputs/
sed -f $(2) $(SYNTH_NETLIST) > $(MUTANT_EQ)/$(1)/inputs/netlist.v
! cmp -s $(SYNTH_NETLIST) $(MUTANT_EQ)/$(1)/inputs/netlist.v
$(EQCHECK_JOB) tools/eqcheck/mutant.yaml > $(MUTANT_EQ)/$(1)/job.yaml
endef

.PHONY: mutant-proof

mutant-proof: $(SYNTH_NETLIST) tools/eqcheck/mutant.yaml tests/cases/netlist_delay_gate_sce.sed tests/cases/netlist_delay_gate_shut.sed
	$(call mutant_job,survivor,tests/cases/netlist_delay_gate_sce.sed)
	cd $(MUTANT_EQ)/survivor && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	grep Verdict $(MUTANT_EQ)/survivor/eqcheck.out
	$(call mutant_job,bad,tests/cases/netlist_delay_gate_shut.sed)
	cd $(MUTANT_EQ)/bad && { eqcheck --config job.yaml > eqcheck.out 2>&1; test $$? -eq 1; } || (tail -5 eqcheck.out; echo "a shut delay line gate was not found"; exit 1)
	grep Verdict $(MUTANT_EQ)/bad/eqcheck.out

# ----------------------------------------------------------------------------
# scan_en stuck at 1
# ----------------------------------------------------------------------------

# The RTL with the scan_en pad stuck at 1 against the netlist in operation.
# Every clock gate is then open, and a register behind it without a hold of
# its own loads in every cycle, so the check must end in exit 1 and name the
# output pad registers behind the half-rate gate. The same job on the RTL as
# it is must pass.
SCAN_EN_EQ = $(EQCHECK_ROOT)/eqcheck_scan_en

# $(1) folder, $(2) word copy of the RTL
define scan_en_job
rm -rf $(SCAN_EN_EQ)/$(1) && mkdir -p $(SCAN_EN_EQ)/$(1)/inputs
cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/reference.v.boxes $(SCAN_EN_EQ)/$(1)/inputs/
cp $(SYNTH_NETLIST) $(SCAN_EN_EQ)/$(1)/inputs/netlist.v
cp $(2) $(SCAN_EN_EQ)/$(1)/inputs/words.v
$(EQCHECK_JOB) tools/eqcheck/scan_en.yaml > $(SCAN_EN_EQ)/$(1)/job.yaml
endef

.PHONY: mutant-scan-en

mutant-scan-en: $(SYNTH_NETLIST) tools/eqcheck/scan_en.yaml tests/cases/words_scan_en_high.sed
	rm -rf $(SCAN_EN_EQ) && mkdir -p $(SCAN_EN_EQ)
	sed -f tests/cases/words_scan_en_high.sed $(SYNTH_DIR)/words.v > $(SCAN_EN_EQ)/words_stuck.v
	! cmp -s $(SYNTH_DIR)/words.v $(SCAN_EN_EQ)/words_stuck.v
	$(call scan_en_job,stuck,$(SCAN_EN_EQ)/words_stuck.v)
	cd $(SCAN_EN_EQ)/stuck && { eqcheck --config job.yaml > eqcheck.out 2>&1; test $$? -eq 1; } \
	  || (tail -5 $(SCAN_EN_EQ)/stuck/eqcheck.out; echo "the open clock gates were not seen"; exit 1)
	grep -q 'difference for PO: u_core/u_output/out_data_q' $(SCAN_EN_EQ)/stuck/eqcheck.out
	grep -E 'Verdict|points that differ' $(SCAN_EN_EQ)/stuck/eqcheck.out
	$(call scan_en_job,operation,$(SYNTH_DIR)/words.v)
	cd $(SCAN_EN_EQ)/operation && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	grep Verdict $(SCAN_EN_EQ)/operation/eqcheck.out
