# Committed hand-off views against the ones that make views has just built:
# the abstract, the late and early timing models of both modes at SS, TT and
# FF, and the constraint views of both modes
[[rebuilt]]
committed = "views/fragaria_mmvd.lef"
built = "build/views/fragaria_mmvd.lef"

[[rebuilt]]
committed = "views/fragaria_mmvd_*.lib"
built = "build/views/fragaria_mmvd_*.lib"

[[rebuilt]]
committed = "views/fragaria_mmvd_*.sdc"
built = "build/views/fragaria_mmvd_*.sdc"
