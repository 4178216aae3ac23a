# ============================================================================
# lockstep_half_gate_shut.sed  Half-rate clock gate held shut
# ============================================================================

# Both inputs go to 0, because scan_en high would open the gate otherwise.
/u_half_gate (/,/);/s/\.enable\( *\)(.*)/.enable\1(1'b0)/
/u_half_gate (/,/);/s/\.test_enable\( *\)(.*)/.test_enable\1(1'b0)/
