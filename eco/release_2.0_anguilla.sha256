# Release 2.0 digests of the anguilla start (build of 956f2cb, release commit f278073 plus records); the GDS digest covers each structure's elements in sorted order without the write dates
netlist 92f79c869234d38cb7223e3a21be0f40c81c81a9dc3c51ded909ead53db5b461 build/synth/anguilla_synth.v
def     31617e4e3f3358b8b6e9e705bd4672ffb632ee35d401955b95a09fbe77ccd68d build/anguilla/final.def
gds     537220aece502cafa52024a10e0cb986e49ca83e67db18057923bd00886d0a72 build/anguilla/anguilla.gds
