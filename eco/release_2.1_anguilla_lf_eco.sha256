# Release 2.1 digests of the anguilla_lf_eco level (build of 67e5a27, release 2.1); the GDS digest covers each structure's elements in sorted order without the write dates
def     b779c7419a5dd68c33a8a4f4e3a679a9c04b8475878c890075c9058087114589 build/anguilla_lf_eco/final.def
gds     e3da09bc8664468ba7d262eb8c1e762610bb8e1279a4e8daf0724ac0ad89dc8f build/anguilla_lf_eco/anguilla_lf_eco.gds
