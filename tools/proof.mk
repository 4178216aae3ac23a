# ============================================================================
# proof.mk  Equivalence proofs of the capture register waivers
# ============================================================================

# At the 100 MHz grade each mode times only the input of the 18 sample
# capture registers that scan_en selects: the shift constraints drop the
# hold check on their D pins, and the functional ones the setup check on
# their scan inputs. With scan_en and test_mode held high, the placed
# netlist with the D pins moved to free inputs must be equivalent to the
# netlist as placed, and with scan_en low so must the copy whose scan
# inputs are moved. Each copy must be found different in the other mode.
SHIFT_PROOF = $(EQCHECK_ROOT)/eqcheck_shift_capture
CAPTURE_PROOF_DEF ?= $(PLACED_DEF)

# Both sides carry the free bus capture_d, which only the second side reads.
# $(1) job, $(2) pin script, $(3) moved pin, $(4) scan_en
define shift_proof_job
rm -rf $(SHIFT_PROOF)/$(1) && mkdir -p $(SHIFT_PROOF)/$(1)/inputs
sed -f tests/cases/netlist_capture_port.sed $(SHIFT_PROOF)/placed.v > $(SHIFT_PROOF)/$(1)/inputs/placed.v
grep -q '^ input \[17:0\] capture_d;$$' $(SHIFT_PROOF)/$(1)/inputs/placed.v
sed -f $(2) $(SHIFT_PROOF)/$(1)/inputs/placed.v > $(SHIFT_PROOF)/$(1)/inputs/free.v
diff $(SHIFT_PROOF)/$(1)/inputs/placed.v $(SHIFT_PROOF)/$(1)/inputs/free.v | awk '/^</ { cut++ } /^>/ { moved++ } \
  /^>/ && match($$2, /^\.$(3)\(capture_d\[[0-9]+\]\)/) { bit[substr($$2, RSTART, RLENGTH)]++ } \
  END { print moved + 0, "$(3) pins moved to", length(bit), "bits"; exit !(cut == 18 && moved == 18 && length(bit) == 18) }' \
  || (echo "$(2) must move exactly 18 $(3) pins, each to its own bit"; exit 1)
$(EQCHECK_JOB) -e 's|@SCAN_EN@|$(4)|' tools/eqcheck/shift_capture.yaml > $(SHIFT_PROOF)/$(1)/job.yaml
endef

.PHONY: capture-timing-proof

capture-timing-proof: tools/eqcheck/shift_capture.yaml scripts/shift_netlist.tcl tests/cases/netlist_capture_port.sed \
                     tests/cases/netlist_capture_d_free.sed tests/cases/netlist_capture_scd_free.sed
	test -f $(CAPTURE_PROOF_DEF)
	rm -rf $(SHIFT_PROOF) && mkdir -p $(SHIFT_PROOF)
	SHIFT_NETLIST_DEF=$(CAPTURE_PROOF_DEF) SHIFT_NETLIST_MACROS="$(SYNTH_MACROS)" SHIFT_NETLIST=$(SHIFT_PROOF)/placed.v \
	    laypnr -exit -no_init -threads 4 scripts/shift_netlist.tcl > $(SHIFT_PROOF)/netlist.log 2>&1 || (tail -20 $(SHIFT_PROOF)/netlist.log; exit 1)
	grep '^bypassed pad' $(SHIFT_PROOF)/netlist.log

	$(call shift_proof_job,shift,tests/cases/netlist_capture_d_free.sed,D,1)
	cd $(SHIFT_PROOF)/shift && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	grep Verdict $(SHIFT_PROOF)/shift/eqcheck.out

	$(call shift_proof_job,function,tests/cases/netlist_capture_d_free.sed,D,0)
	cd $(SHIFT_PROOF)/function && { eqcheck --config job.yaml > eqcheck.out 2>&1; test $$? -eq 1; } \
	  || (tail -5 eqcheck.out; echo "free D pins were not found with scan_en low"; exit 1)
	grep Verdict $(SHIFT_PROOF)/function/eqcheck.out

	$(call shift_proof_job,scan_input,tests/cases/netlist_capture_scd_free.sed,SCD,0)
	cd $(SHIFT_PROOF)/scan_input && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	grep Verdict $(SHIFT_PROOF)/scan_input/eqcheck.out

	$(call shift_proof_job,scan_input_shift,tests/cases/netlist_capture_scd_free.sed,SCD,1)
	cd $(SHIFT_PROOF)/scan_input_shift && { eqcheck --config job.yaml > eqcheck.out 2>&1; test $$? -eq 1; } \
	  || (tail -5 eqcheck.out; echo "free scan inputs were not found in shift"; exit 1)
	grep Verdict $(SHIFT_PROOF)/scan_input_shift/eqcheck.out
