# Release 2.0 digests of the anguilla_lf start (build of 956f2cb, release commit f278073 plus records); the GDS digest covers each structure's elements in sorted order without the write dates
netlist 076e2b61c637961b5f3040f75d76999ef3bf635fe83cda444a167525a6a08fbe build/synth_lf/anguilla_lf_synth.v
def     2cfe1955fa18f543c19c8672b6b129cc8b6e5d4645e3a0ad0d5f70140d7f992d build/anguilla_lf/final.def
gds     d6e9dfd5161eccd2d95834fb5595f70fa6c02eabc871b63dbff7908f6c6f72a6 build/anguilla_lf/anguilla_lf.gds
