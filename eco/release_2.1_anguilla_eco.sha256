# Release 2.1 digests of the anguilla_eco level (build of 67e5a27, release 2.1); the GDS digest covers each structure's elements in sorted order without the write dates
def     7c392a139af9692fd3fd4a3807b6e07dc5fef1f3dff5ce71a281aecbcdded13a build/anguilla_eco/final.def
gds     1218b05b1bf5c9c564b8508eeaeb126a515334fbe155b01b9f059a81249c6fb6 build/anguilla_eco/anguilla_eco.gds
